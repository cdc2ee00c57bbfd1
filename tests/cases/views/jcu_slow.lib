library (jcu_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.0);

  type (din) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type (dout) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (jcu) {
    area : 93.312;
    is_macro_cell : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("45.0");
        }
        fall_constraint (scalar) {
          values ("50.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("12.0");
        }
        fall_constraint (scalar) {
          values ("10.0");
        }
      }
    }
    pin (scan_en) {
      direction : input;
      capacitance : 2.0;
    }
    bus (din) {
      bus_type : din;
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("60.0");
        }
        fall_constraint (scalar) {
          values ("65.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("8.0");
        }
        fall_constraint (scalar) {
          values ("6.0");
        }
      }
    }
    bus (dout) {
      bus_type : dout;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("210.0");
        }
        cell_fall (scalar) {
          values ("200.0");
        }
        rise_transition (scalar) {
          values ("18.0");
        }
        fall_transition (scalar) {
          values ("16.0");
        }
      }
    }
  }
}
