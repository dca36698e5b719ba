/* Dual ADC timing, typical corner

   Specified figures carried here, all at the clk pin:
     clock tree path of 1.2 ns, the internal insertion
     dout0, dout1 and drdy valid 5.7 ns after clk, which is 4.5 ns after the internal edge
     setup of 1.8 ns and hold of 1.7 ns on en, strobe, cal, gain and trim, which are 3.0 ns
     and 0.5 ns against the internal edge
     VDDA and VSS as the supplies of every pin
   The 12 mW on VDDA is not modelled here, see the cell below. */

library (dual_adc12_tt_025C_1v80) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  bus_naming_style : "%s[%d]";

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;

  nom_process : 1;
  nom_voltage : 1.80;
  nom_temperature : 25;
  operating_conditions (tt_025C_1v80) {
    process : 1;
    voltage : 1.80;
    temperature : 25;
  }
  default_operating_conditions : tt_025C_1v80;
  voltage_map (VDDA, 1.80);
  voltage_map (VSS, 0);

  default_cell_leakage_power : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_fanout_load : 1;
  default_max_transition : 1.5;

  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0005, 0.005, 0.02, 0.05, 0.1, 0.2");
  }
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus3) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  type (bus12) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (dual_adc12) {
    area : 151200;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The 12 mW on VDDA enters the drop analysis as a macro figure, so leakage and
       switching power stay 0 here. */
    cell_leakage_power : 0;
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* The internal clock edge comes 1.2 ns after the edge at the clk pin, and every arc
       below is given at the pin. There is one set of figures, so all three corners carry it. */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("1.2");
        }
        cell_fall (scalar) {
          values ("1.2");
        }
      }
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("1.2");
        }
        cell_fall (scalar) {
          values ("1.2");
        }
      }
    }

    /* Control inputs: 3.0 ns setup and 0.5 ns hold at the internal edge */
    pin (en) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.8");
        }
        fall_constraint (scalar) {
          values ("1.8");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.7");
        }
        fall_constraint (scalar) {
          values ("1.7");
        }
      }
    }
    pin (strobe) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.8");
        }
        fall_constraint (scalar) {
          values ("1.8");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.7");
        }
        fall_constraint (scalar) {
          values ("1.7");
        }
      }
    }
    pin (cal) {
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.8");
        }
        fall_constraint (scalar) {
          values ("1.8");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.7");
        }
        fall_constraint (scalar) {
          values ("1.7");
        }
      }
    }
    bus (gain) {
      bus_type : bus2;
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.8");
        }
        fall_constraint (scalar) {
          values ("1.8");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.7");
        }
        fall_constraint (scalar) {
          values ("1.7");
        }
      }
    }
    bus (trim) {
      bus_type : bus3;
      direction : input;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.8");
        }
        fall_constraint (scalar) {
          values ("1.8");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.7");
        }
        fall_constraint (scalar) {
          values ("1.7");
        }
      }
    }

    /* Conversion results: 4.5 ns after the internal edge */
    bus (dout0) {
      bus_type : bus12;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_load) {
          values ("5.7, 5.7, 5.7, 5.7, 5.7, 5.7");
        }
        rise_transition (output_load) {
          values ("0.052, 0.069, 0.126, 0.24, 0.43, 0.81");
        }
        cell_fall (output_load) {
          values ("5.7, 5.7, 5.7, 5.7, 5.7, 5.7");
        }
        fall_transition (output_load) {
          values ("0.052, 0.069, 0.126, 0.24, 0.43, 0.81");
        }
      }
    }
    bus (dout1) {
      bus_type : bus12;
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_load) {
          values ("5.7, 5.7, 5.7, 5.7, 5.7, 5.7");
        }
        rise_transition (output_load) {
          values ("0.052, 0.069, 0.126, 0.24, 0.43, 0.81");
        }
        cell_fall (output_load) {
          values ("5.7, 5.7, 5.7, 5.7, 5.7, 5.7");
        }
        fall_transition (output_load) {
          values ("0.052, 0.069, 0.126, 0.24, 0.43, 0.81");
        }
      }
    }
    pin (drdy) {
      direction : output;
      max_capacitance : 0.2;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_load) {
          values ("5.7, 5.7, 5.7, 5.7, 5.7, 5.7");
        }
        rise_transition (output_load) {
          values ("0.052, 0.069, 0.126, 0.24, 0.43, 0.81");
        }
        cell_fall (output_load) {
          values ("5.7, 5.7, 5.7, 5.7, 5.7, 5.7");
        }
        fall_transition (output_load) {
          values ("0.052, 0.069, 0.126, 0.24, 0.43, 0.81");
        }
      }
    }

    /* Analog inputs, untimed */
    pin (ain0) {
      direction : input;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    pin (ain1) {
      direction : input;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
