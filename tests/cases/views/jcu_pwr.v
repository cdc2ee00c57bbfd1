module jcu (clk,
    rst_n,
    scan_en,
    VSS,
    VDD,
    din,
    dout);
 input clk;
 input rst_n;
 input scan_en;
 inout VSS;
 inout VDD;
 input [3:0] din;
 output [1:0] dout;

endmodule
