library (fcm_partition_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.038615,0.0966,0.174,0.3294,0.6408,1.263,2.47137");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.038615,0.0966,0.174,0.3294,0.6408,1.263,2.47137");
  }
  lu_table_template(template_61) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.038615,0.0966,0.174,0.3294,0.6408,1.263,2.47137");
    index_2("0,0.0186,0.039128,0.0966,0.174,0.3294,0.6408,1.263,2.504192");
  }
  lu_table_template(template_348) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.47137");
    index_2("0.0021405,0.0234,0.18,0.3");
  }
  lu_table_template(template_349) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0021405,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_350) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0021405,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  cell ("fcm_partition") {
    area : 1194626.327;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0756;
      rise_capacitance : 0.075645;
      rise_capacitance_range (0.075645, 0.075645);
      fall_capacitance : 0.074760;
      fall_capacitance_range (0.074760, 0.074760);
      max_transition : 2.47137;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("0.46157,0.46467,0.46801,0.47544,0.48206,0.49165,0.507,0.54148,0.59549");
        }
        fall_constraint(template_2) {
 values("0.52514,0.52448,0.52377,0.5243,0.52776,0.53582,0.5483,0.56925,0.59705");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("7.72405");
        }
        fall_constraint(scalar) {
          values("7.72405");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.83129,0.84387,0.8574,0.89688,0.94686,1.03576,1.17582,1.37915,1.6556");
        }
        cell_fall(template_3) {
 values("0.86233,0.87308,0.88465,0.92088,0.96939,1.05751,1.1961,1.39836,1.67311");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.01726,1.02993,1.04354,1.08304,1.13259,1.22013,1.35845,1.55801,1.83057");
        }
        cell_fall(template_3) {
 values("1.00303,1.01378,1.02535,1.06153,1.10997,1.19799,1.33694,1.54048,1.81632");
        }
      }
    }
    pin("compare_record[10]") {
      direction : input;
      capacitance : 0.0222;
      rise_capacitance : 0.022171;
      rise_capacitance_range (0.022171, 0.022171);
      fall_capacitance : 0.022102;
      fall_capacitance_range (0.022102, 0.022102);
      max_transition : 2.50419;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_61) {
 values("0.53234,0.52295,0.51259,0.48402,0.45565,0.41038,0.34782,0.25967,0.13278",\
 "0.54555,0.53616,0.5258,0.49722,0.46886,0.42359,0.36103,0.27288,0.14599",\
 "0.55975,0.55037,0.54,0.51143,0.48306,0.4378,0.37524,0.28709,0.16019",\
 "0.60121,0.59182,0.58146,0.55288,0.52452,0.47925,0.41669,0.32854,0.20165",\
 "0.65369,0.6443,0.63394,0.60536,0.577,0.53173,0.46917,0.38102,0.25413",\
 "0.74704,0.73765,0.72729,0.69871,0.67035,0.62508,0.56252,0.47437,0.34748",\
 "0.89409,0.88471,0.87434,0.84577,0.8174,0.77213,0.70958,0.62142,0.49453",\
 "1.1076,1.09821,1.08785,1.05927,1.03091,0.98564,0.92308,0.83493,0.70804",\
 "1.39787,1.38848,1.37812,1.34955,1.32118,1.27591,1.21335,1.1252,0.99831");
        }
        fall_constraint(template_61) {
 values("0.55923,0.55023,0.54029,0.5128,0.48351,0.44019,0.38022,0.30315,0.20169",\
 "0.57244,0.56344,0.5535,0.526,0.49672,0.4534,0.39342,0.31636,0.21489",\
 "0.58665,0.57764,0.56771,0.54021,0.51092,0.46761,0.40763,0.33056,0.2291",\
 "0.6281,0.6191,0.60916,0.58166,0.55238,0.50906,0.44908,0.37202,0.27056",\
 "0.68058,0.67158,0.66164,0.63414,0.60486,0.56154,0.50156,0.4245,0.32303",\
 "0.77393,0.76493,0.75499,0.72749,0.69821,0.65489,0.59491,0.51785,0.41638",\
 "0.92099,0.91198,0.90205,0.87455,0.84526,0.80194,0.74197,0.6649,0.56344",\
 "1.13449,1.12549,1.11555,1.08805,1.05877,1.01545,0.95547,0.87841,0.77694",\
 "1.42476,1.41576,1.40582,1.37833,1.34904,1.30572,1.24575,1.16868,1.06722");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_61) {
 values("-0.3564,-0.34603,-0.33459,-0.30303,-0.27173,-0.22182,-0.15292,-0.0559,0.08348",\
 "-0.36835,-0.35798,-0.34653,-0.31498,-0.28368,-0.23377,-0.16486,-0.06785,0.07154",\
 "-0.3812,-0.37083,-0.35939,-0.32783,-0.29653,-0.24662,-0.17772,-0.0807,0.05868",\
 "-0.41871,-0.40834,-0.39689,-0.36534,-0.33404,-0.28413,-0.21522,-0.11821,0.02118",\
 "-0.46619,-0.45582,-0.44437,-0.41282,-0.38152,-0.33161,-0.2627,-0.16569,-0.0263",\
 "-0.55065,-0.54028,-0.52883,-0.49728,-0.46598,-0.41607,-0.34716,-0.25015,-0.11076",\
 "-0.6837,-0.67333,-0.66188,-0.63033,-0.59903,-0.54912,-0.48021,-0.3832,-0.24381",\
 "-0.87687,-0.8665,-0.85506,-0.8235,-0.7922,-0.74229,-0.67339,-0.57637,-0.43699",\
 "-1.1395,-1.12913,-1.11768,-1.08613,-1.05483,-1.00492,-0.93601,-0.839,-0.69961");
        }
        fall_constraint(template_61) {
 values("-0.35318,-0.34323,-0.33226,-0.30189,-0.2696,-0.22186,-0.15583,-0.07115,0.04002",\
 "-0.36513,-0.35518,-0.34421,-0.31384,-0.28155,-0.2338,-0.16778,-0.0831,0.02807",\
 "-0.37798,-0.36804,-0.35706,-0.3267,-0.2944,-0.24666,-0.18063,-0.09596,0.01522",\
 "-0.41549,-0.40554,-0.39457,-0.3642,-0.33191,-0.28416,-0.21814,-0.13346,-0.02229",\
 "-0.46297,-0.45302,-0.44205,-0.41168,-0.37939,-0.33164,-0.26562,-0.18094,-0.06977",\
 "-0.54743,-0.53748,-0.52651,-0.49614,-0.46385,-0.4161,-0.35008,-0.2654,-0.15423",\
 "-0.68048,-0.67053,-0.65956,-0.62919,-0.5969,-0.54915,-0.48313,-0.39845,-0.28728",\
 "-0.87365,-0.8637,-0.85273,-0.82236,-0.79007,-0.74233,-0.6763,-0.59162,-0.48045",\
 "-1.13628,-1.12633,-1.11536,-1.08499,-1.0527,-1.00495,-0.93893,-0.85425,-0.74308");
        }
      }
    }
    pin("level_flag[0]") {
      direction : output;
      capacitance : 0.0021;
      rise_capacitance : 0.002141;
      rise_capacitance_range (0.002141, 0.002141);
      fall_capacitance : 0.002141;
      fall_capacitance_range (0.002141, 0.002141);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_348) {
 values("1.63711,1.73716,2.41928,2.94116",\
 "1.70308,1.80313,2.48525,3.00713",\
 "1.75291,1.85296,2.53508,3.05695",\
 "1.84104,1.94109,2.62321,3.14509",\
 "1.98043,2.08047,2.7626,3.28447",\
 "2.18158,2.28163,2.96375,3.48563",\
 "2.45642,2.55647,3.23859,3.76046");
        }
        rise_transition(template_349) {
 values("0.04098,0.15868,0.25461,0.68187,1.13165,1.87331");
        }
        cell_fall(template_348) {
 values("1.60927,1.69827,2.27869,2.72259",\
 "1.67524,1.76424,2.34466,2.78856",\
 "1.72506,1.81406,2.39449,2.83839",\
 "1.8132,1.9022,2.48262,2.92652",\
 "1.95258,2.04158,2.62201,3.06591",\
 "2.15374,2.24274,2.82316,3.26706",\
 "2.42857,2.51757,3.098,3.5419");
        }
        fall_transition(template_350) {
 values("0.03564,0.13137,0.20857,0.33746,0.55468,0.91709,1.52059");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_348) {
 values("1.63773,1.73778,2.4199,2.94178",\
 "1.7037,1.80375,2.48587,3.00775",\
 "1.75353,1.85358,2.5357,3.05757",\
 "1.84166,1.94171,2.62383,3.14571",\
 "1.98104,2.0811,2.76322,3.28509",\
 "2.1822,2.28225,2.96438,3.48625",\
 "2.45704,2.55709,3.23921,3.76108");
        }
        rise_transition(template_349) {
 values("0.04102,0.15872,0.25464,0.68191,1.13168,1.87334");
        }
        cell_fall(template_348) {
 values("1.61021,1.69921,2.27964,2.72354",\
 "1.67618,1.76518,2.34561,2.78951",\
 "1.72601,1.81501,2.39544,2.83934",\
 "1.81414,1.90314,2.48357,2.92747",\
 "1.95353,2.04253,2.62295,3.06685",\
 "2.15468,2.24368,2.82411,3.26801",\
 "2.42952,2.51852,3.09895,3.54285");
        }
        fall_transition(template_350) {
 values("0.03564,0.13137,0.20857,0.33746,0.55468,0.91709,1.52059");
        }
      }
    }
  }

}
