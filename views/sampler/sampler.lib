library (sampler_SS) {
  technology (cmos);
  delay_model : table_lookup;
  revision : "1.0";
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_input_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_output_pin_cap : 0;
  default_max_transition : 320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 80");
    index_2 ("1, 20");
  }
  lu_table_template (constraint_template_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("10, 80");
    index_2 ("10, 80");
  }

  type (bus_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }
  type (bus_12) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  type (bus_10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (sampler) {
    area : 1537.08;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (clk_smp) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 40;
    }

    /* the outputs are launched on the clock that the front end forwards, so
       their arcs start at the output clk_smp. They give the late edge of the
       output window at the slow corner, 1.33 ns to 1.35 ns after clk_smp. The
       early edge of 0.2 ns is a fast-corner figure, which this view does not
       carry. */
    pin (smp_valid) {
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 20;
      timing () {
        related_pin : "clk_smp";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("1330, 1350", "1330, 1350");
        }
        cell_fall (delay_template_2x2) {
          values ("1326, 1346", "1326, 1346");
        }
        rise_transition (delay_template_2x2) {
          values ("18, 62", "18, 62");
        }
        fall_transition (delay_template_2x2) {
          values ("16, 55", "16, 55");
        }
      }
    }
    bus (smp_data) {
      bus_type : bus_12;
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 20;
      timing () {
        related_pin : "clk_smp";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("1330, 1350", "1330, 1350");
        }
        cell_fall (delay_template_2x2) {
          values ("1326, 1346", "1326, 1346");
        }
        rise_transition (delay_template_2x2) {
          values ("18, 62", "18, 62");
        }
        fall_transition (delay_template_2x2) {
          values ("16, 55", "16, 55");
        }
      }
    }
    bus (smp_time) {
      bus_type : bus_10;
      direction : output;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      max_capacitance : 20;
      timing () {
        related_pin : "clk_smp";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("1330, 1350", "1330, 1350");
        }
        cell_fall (delay_template_2x2) {
          values ("1326, 1346", "1326, 1346");
        }
        rise_transition (delay_template_2x2) {
          values ("18, 62", "18, 62");
        }
        fall_transition (delay_template_2x2) {
          values ("16, 55", "16, 55");
        }
      }
    }

    /* trim capture on trim_clk */
    pin (trim_clk) {
      direction : input;
      clock : true;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 1.5;
      max_transition : 160;
    }
    bus (trim_data) {
      bus_type : bus_64;
      direction : input;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      capacitance : 0.6;
      max_transition : 160;
      timing () {
        related_pin : "trim_clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template_2x2) {
          values ("960, 985", "975, 1000");
        }
        fall_constraint (constraint_template_2x2) {
          values ("960, 985", "975, 1000");
        }
      }
      timing () {
        related_pin : "trim_clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template_2x2) {
          values ("-40, -50", "-25, -35");
        }
        fall_constraint (constraint_template_2x2) {
          values ("-40, -50", "-25, -35");
        }
      }
    }
  }
}
