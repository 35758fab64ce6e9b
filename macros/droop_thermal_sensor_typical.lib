library (droop_thermal_sensor_typical) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";

  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  voltage_map (VDDQ, 0.70);
  voltage_map (VDD, 0.70);
  voltage_map (VSS, 0);

  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P7V_25C;

  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_max_transition : 0.320;

  slew_derate_from_library : 1.000;
  slew_lower_threshold_pct_fall : 20.000;
  slew_upper_threshold_pct_fall : 80.000;
  slew_lower_threshold_pct_rise : 20.000;
  slew_upper_threshold_pct_rise : 80.000;
  input_threshold_pct_fall : 50.000;
  input_threshold_pct_rise : 50.000;
  output_threshold_pct_fall : 50.000;
  output_threshold_pct_rise : 50.000;

  lu_table_template (droop_thermal_sensor_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.320");
    index_2 ("0.001, 0.050");
  }
  lu_table_template (droop_thermal_sensor_slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.050");
  }

  type (droop_thermal_sensor_temp_word) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (droop_thermal_sensor) {
    area : 384.000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* static draw of the analog circuits on VDDQ */
    cell_leakage_power : 400.0;

    pg_pin (VDDQ) {
      pg_type : primary_power;
      voltage_name : "VDDQ";
    }
    pg_pin (VSENSE) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.001;
      related_power_pin : VDDQ;
      related_ground_pin : VSS;
    }

    /* the sheet gives one launch delay of 200 ps, used at every corner and load */
    pin (droop_alarm) {
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDDQ;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_thermal_sensor_delay_template) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.050");
          values ("0.200, 0.200", "0.200, 0.200");
        }
        cell_fall (droop_thermal_sensor_delay_template) {
          index_1 ("0.005, 0.320");
          index_2 ("0.001, 0.050");
          values ("0.200, 0.200", "0.200, 0.200");
        }
        rise_transition (droop_thermal_sensor_slew_template) {
          index_1 ("0.001, 0.050");
          values ("0.010, 0.080");
        }
        fall_transition (droop_thermal_sensor_slew_template) {
          index_1 ("0.001, 0.050");
          values ("0.010, 0.080");
        }
      }
    }

    /* asynchronous to clk, so no timing arcs */
    bus (temp_word) {
      bus_type : droop_thermal_sensor_temp_word;
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDDQ;
      related_ground_pin : VSS;
    }
  }
}
