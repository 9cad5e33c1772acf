# Generated file, do not edit. Written by make handoff (flow/abstract.tcl)
# from the final layout of rsdec_sym1024.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rsdec
  FOREIGN rsdec 0 0 ;
  CLASS BLOCK ;
  SIZE 3058.88 BY 779.78 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.228900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 331.662000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.206000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1493.019000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.868800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 88.945203 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 399.822943 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 381.26 0.72 381.46 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.741000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 17.014500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 31.523243 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 143.788047 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 396.38 0.72 396.58 ;
    END
  END core_rst_n
  PIN in_chan[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.299900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.554000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 15.025500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.673000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 4.656742 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 20.756824 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2567.42 779.06 2567.62 779.78 ;
    END
  END in_chan[0]
  PIN in_chan[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.594000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 7.353000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 5.649297 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 25.223326 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2565.5 779.06 2565.7 779.78 ;
    END
  END in_chan[1]
  PIN in_chan[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal2 ;
    ANTENNAMAXAREACAR 7.595360 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 34.299110 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.114749 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2577.98 779.06 2578.18 779.78 ;
    END
  END in_chan[2]
  PIN in_chan[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.458000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.241000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 7.766750 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 34.751862 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2575.1 779.06 2575.3 779.78 ;
    END
  END in_chan[3]
  PIN in_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.249000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.800500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 18.701439 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 85.116215 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2480.06 779.06 2480.26 779.78 ;
    END
  END in_end
  PIN in_hard[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.889000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.180500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.709187 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 76.151080 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2478.14 779.06 2478.34 779.78 ;
    END
  END in_hard[0]
  PIN in_hard[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.898000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.221000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.758993 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 76.375208 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2471.42 779.06 2471.62 779.78 ;
    END
  END in_hard[1]
  PIN in_hard[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.459049 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 57.025457 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2470.46 779.06 2470.66 779.78 ;
    END
  END in_hard[2]
  PIN in_hard[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.459049 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 57.025457 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2474.3 779.06 2474.5 779.78 ;
    END
  END in_hard[3]
  PIN in_hard[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.018000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.761000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.848645 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 82.252352 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2455.1 779.06 2455.3 779.78 ;
    END
  END in_hard[4]
  PIN in_hard[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.322000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.629000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.571390 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 62.030991 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2473.34 779.06 2473.54 779.78 ;
    END
  END in_hard[5]
  PIN in_hard[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.787900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.250000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.221500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 1.305000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.601273 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 40.639181 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2472.38 779.06 2472.58 779.78 ;
    END
  END in_hard[6]
  PIN in_hard[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.057000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.936500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 17.638905 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 80.334810 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2469.5 779.06 2469.7 779.78 ;
    END
  END in_hard[7]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.058000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.441000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2482.94 779.06 2483.14 779.78 ;
    END
  END in_ready
  PIN in_rel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.459049 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 57.025457 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2443.58 779.06 2443.78 779.78 ;
    END
  END in_rel[0]
  PIN in_rel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.889000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.180500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.709187 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 76.151080 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2446.46 779.06 2446.66 779.78 ;
    END
  END in_rel[1]
  PIN in_rel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.192308 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 70.298838 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2445.5 779.06 2445.7 779.78 ;
    END
  END in_rel[2]
  PIN in_rel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.459049 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 57.025457 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2442.62 779.06 2442.82 779.78 ;
    END
  END in_rel[3]
  PIN in_rel[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.313000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.588500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.521583 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.806863 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2441.66 779.06 2441.86 779.78 ;
    END
  END in_rel[4]
  PIN in_rel[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.090000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.085000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 17.821528 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 81.156614 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2447.42 779.06 2447.62 779.78 ;
    END
  END in_rel[5]
  PIN in_second[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.322000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.629000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.571390 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 62.030991 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2444.54 779.06 2444.74 779.78 ;
    END
  END in_second[0]
  PIN in_second[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.442000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.169000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 14.661041 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 67.908136 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2463.74 779.06 2463.94 779.78 ;
    END
  END in_second[1]
  PIN in_second[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.953000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.968500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 11.529331 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 52.841727 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2459.9 779.06 2460.1 779.78 ;
    END
  END in_second[2]
  PIN in_second[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.039900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.114000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.355500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.193000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 7.688158 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 36.530161 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2457.98 779.06 2458.18 779.78 ;
    END
  END in_second[3]
  PIN in_second[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.313000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.588500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.521583 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.806863 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2476.22 779.06 2476.42 779.78 ;
    END
  END in_second[4]
  PIN in_second[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.226000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.197000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.040122 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.640288 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2464.7 779.06 2464.9 779.78 ;
    END
  END in_second[5]
  PIN in_second[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.459049 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 57.025457 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2475.26 779.06 2475.46 779.78 ;
    END
  END in_second[6]
  PIN in_second[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.023900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.018000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.616500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.761000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.383786 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 80.160487 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2458.94 779.06 2459.14 779.78 ;
    END
  END in_second[7]
  PIN in_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.459049 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 57.025457 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2468.54 779.06 2468.74 779.78 ;
    END
  END in_start
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.459049 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 57.025457 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2479.1 779.06 2479.3 779.78 ;
    END
  END in_valid
  PIN out_byte[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.321000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.624500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2525.66 0 2525.86 0.72 ;
    END
  END out_byte[0]
  PIN out_byte[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.562000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.709000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2552.54 0 2552.74 0.72 ;
    END
  END out_byte[1]
  PIN out_byte[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.562000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.709000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2520.86 0 2521.06 0.72 ;
    END
  END out_byte[2]
  PIN out_byte[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.182000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.499000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2540.06 0 2540.26 0.72 ;
    END
  END out_byte[3]
  PIN out_byte[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.745000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.532500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2555.42 0 2555.62 0.72 ;
    END
  END out_byte[4]
  PIN out_byte[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.743900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.826000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.523500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.897000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2548.7 0 2548.9 0.72 ;
    END
  END out_byte[5]
  PIN out_byte[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.754000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.573000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2556.38 0 2556.58 0.72 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2516.06 0 2516.26 0.72 ;
    END
  END out_byte[7]
  PIN out_chan[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.562000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.709000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2492.06 0 2492.26 0.72 ;
    END
  END out_chan[0]
  PIN out_chan[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.321000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.624500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2491.1 0 2491.3 0.72 ;
    END
  END out_chan[1]
  PIN out_chan[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.562000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.709000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2487.26 0 2487.46 0.72 ;
    END
  END out_chan[2]
  PIN out_chan[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.321000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.624500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2486.3 0 2486.5 0.72 ;
    END
  END out_chan[3]
  PIN out_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.405000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 15.502500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2535.26 0 2535.46 0.72 ;
    END
  END out_end
  PIN out_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.489000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.380500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2500.7 0 2500.9 0.72 ;
    END
  END out_fail
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.156900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.824900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 15.130000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.882000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.388000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 68.265000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal5 ;
    ANTENNAMAXAREACAR 62.139861 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 281.427210 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.458996 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  2466.14 0 2466.34 0.72 ;
    END
  END out_ready
  PIN out_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.321000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.624500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2519.9 0 2520.1 0.72 ;
    END
  END out_start
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.213000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.638500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2463.26 0 2463.46 0.72 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.816900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 159.918000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.852000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 720.171000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 222.584506 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1002.413152 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 379.58 0.72 379.78 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 7.738000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 35.001000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 39.019700 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 178.691370 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 444.26 0.72 444.46 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.002815 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 59.964822 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.58 0.72 442.78 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.005000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 31.702500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 34.616323 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 157.225610 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 441.74 0.72 441.94 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 5.277000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 23.926500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 26.117261 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 118.979832 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 443.42 0.72 443.62 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.797000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 21.766500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.259850 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 110.621483 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 445.1 0.72 445.3 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.293000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 32.998500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 36.755160 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 166.850376 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 445.94 0.72 446.14 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.317000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 19.606500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 23.584428 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 107.582083 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 446.78 0.72 446.98 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 6.237000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 28.246500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 33.378049 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 151.653378 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 447.62 0.72 447.82 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.861000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.054500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.680410 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 90.495297 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 435.02 0.72 435.22 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.733000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.478500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 425.78 3058.88 425.98 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.047900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 32.314000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.508500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 145.593000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 423.26 3058.88 423.46 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.719900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 34.834000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.415500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 156.933000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 419.06 3058.88 419.26 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.351900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 36.094000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.759500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 162.603000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 412.34 3058.88 412.54 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.447900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 36.178000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.191500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 162.981000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 411.5 3058.88 411.7 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.543900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 36.766000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.623500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 165.627000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 408.14 3058.88 408.34 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.383900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 32.566000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.903500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 146.727000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 422.42 3058.88 422.62 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.575900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 33.070000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.767500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 148.995000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 420.74 3058.88 420.94 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.527900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 34.162000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.551500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 153.909000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 419.9 3058.88 420.1 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 14.124240 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 65.492530 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 404.78 0.72 404.98 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 5.614834 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 25.068239 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 305.66 0.72 305.86 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 105.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 469.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 85.58 0.72 85.78 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 28.351649 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 122.971612 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 172.94 0.72 173.14 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.505495 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 105.663920 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 259.88 0.72 260.08 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 27.582418 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 119.510074 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 347.24 0.72 347.44 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 26.043957 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 112.586997 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 434.6 0.72 434.8 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 26.043957 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 112.586997 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 521.96 0.72 522.16 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 608.9 0.72 609.1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 61.539846 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 278.862756 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.26 0.72 696.46 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 85.58 3058.88 85.78 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 172.94 3058.88 173.14 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.349000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.750500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 259.88 3058.88 260.08 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 347.24 3058.88 347.44 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.349000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.750500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 434.6 3058.88 434.8 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 521.96 3058.88 522.16 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 608.9 3058.88 609.1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3058.16 696.26 3058.88 696.46 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 6.141000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 27.814500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.813800 LAYER Metal3 ;
    ANTENNAMAXAREACAR 11.834235 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 53.419760 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.133080 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 401.42 0.72 401.62 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3007.78 11.12 3009.98 771.75 ;
        RECT  2906.98 11.12 2909.18 771.75 ;
        RECT  2806.18 11.12 2808.38 771.75 ;
        RECT  2705.38 11.12 2707.58 771.75 ;
        RECT  2604.58 11.12 2606.78 771.75 ;
        RECT  2503.78 11.12 2505.98 771.75 ;
        RECT  2402.98 11.12 2405.18 771.75 ;
        RECT  2302.18 11.12 2304.38 771.34 ;
        RECT  2201.38 11.12 2203.58 771.34 ;
        RECT  2100.58 11.12 2102.78 771.34 ;
        RECT  1999.78 11.12 2001.98 771.34 ;
        RECT  1898.98 11.12 1901.18 771.34 ;
        RECT  1798.18 11.12 1800.38 771.34 ;
        RECT  1697.38 11.12 1699.58 771.34 ;
        RECT  1596.58 11.12 1598.78 771.34 ;
        RECT  1495.78 11.12 1497.98 771.34 ;
        RECT  1394.98 11.12 1397.18 771.34 ;
        RECT  1294.18 11.12 1296.38 771.34 ;
        RECT  1193.38 11.12 1195.58 771.34 ;
        RECT  1092.58 11.12 1094.78 771.34 ;
        RECT  991.78 11.12 993.98 771.34 ;
        RECT  890.98 11.12 893.18 771.34 ;
        RECT  790.18 11.12 792.38 771.34 ;
        RECT  689.38 11.12 691.58 771.34 ;
        RECT  588.58 11.12 590.78 771.34 ;
        RECT  487.78 11.12 489.98 771.34 ;
        RECT  386.98 11.12 389.18 771.34 ;
        RECT  286.18 11.12 288.38 771.34 ;
        RECT  185.38 11.12 187.58 771.34 ;
        RECT  84.58 11.12 86.78 771.34 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2957.38 10.71 2959.58 771.34 ;
        RECT  2856.58 10.71 2858.78 771.34 ;
        RECT  2755.78 10.71 2757.98 771.34 ;
        RECT  2654.98 10.71 2657.18 771.34 ;
        RECT  2554.18 10.71 2556.38 771.34 ;
        RECT  2453.38 10.71 2455.58 771.34 ;
        RECT  2352.58 11.12 2354.78 771.34 ;
        RECT  2251.78 11.12 2253.98 771.34 ;
        RECT  2150.98 11.12 2153.18 771.34 ;
        RECT  2050.18 11.12 2052.38 771.34 ;
        RECT  1949.38 11.12 1951.58 771.34 ;
        RECT  1848.58 11.12 1850.78 771.34 ;
        RECT  1747.78 11.12 1749.98 771.34 ;
        RECT  1646.98 11.12 1649.18 771.34 ;
        RECT  1546.18 11.12 1548.38 771.34 ;
        RECT  1445.38 11.12 1447.58 771.34 ;
        RECT  1344.58 11.12 1346.78 771.34 ;
        RECT  1243.78 11.12 1245.98 771.34 ;
        RECT  1142.98 11.12 1145.18 771.34 ;
        RECT  1042.18 11.12 1044.38 771.34 ;
        RECT  941.38 11.12 943.58 771.34 ;
        RECT  840.58 11.12 842.78 771.34 ;
        RECT  739.78 11.12 741.98 771.34 ;
        RECT  638.98 11.12 641.18 771.34 ;
        RECT  538.18 11.12 540.38 771.34 ;
        RECT  437.38 11.12 439.58 771.34 ;
        RECT  336.58 11.12 338.78 771.34 ;
        RECT  235.78 11.12 237.98 771.34 ;
        RECT  134.98 11.12 137.18 771.34 ;
        RECT  34.18 11.12 36.38 771.34 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 3058.88 779.78 ;
    LAYER Metal2 ;
     RECT  0 0 3058.88 779.78 ;
    LAYER Metal3 ;
     RECT  0 0 3058.88 779.78 ;
    LAYER Metal4 ;
     RECT  0 0 3058.88 779.78 ;
    LAYER Metal5 ;
     RECT  0 0 3058.88 779.78 ;
    LAYER TopMetal1 ;
     RECT  0 0 3058.88 779.78 ;
  END
END rsdec
END LIBRARY
