module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  logic [31:0] noise;

  // never reset, so it stays unknown in four-state simulation and runs as a
  // congruential sequence in two-state simulation
  always_ff @(posedge clk) begin
    noise <= noise * 32'd1664525 + 32'd1013904223;
  end

  // a write replaces the word, and the same access returns the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {noise, ~noise, {noise[15:0], noise[31:16]}, noise ^ 32'h5A5A_A5A5};
    end
  end

endmodule
