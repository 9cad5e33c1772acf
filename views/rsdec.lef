# Generated file, do not edit. Written by make handoff (flow/abstract.tcl)
# from the final layout of rsdec.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rsdec
  FOREIGN rsdec 0 0 ;
  CLASS BLOCK ;
  SIZE 3406.88 BY 866.72 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.848900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 362.266000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 21.996000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1630.377000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.385200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 119.295670 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 536.694583 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 419.9 0.72 420.1 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.144197 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 27.450373 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 282.98 0.72 283.18 ;
    END
  END core_rst_n
  PIN in_chan[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.217000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.156500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 11.084897 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 50.508912 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2626.46 866 2626.66 866.72 ;
    END
  END in_chan[0]
  PIN in_chan[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.121000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.724500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 10.634616 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 48.482646 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2627.42 866 2627.62 866.72 ;
    END
  END in_chan[1]
  PIN in_chan[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.418000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.061000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal2 ;
    ANTENNAMAXAREACAR 8.272410 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 37.345836 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.114749 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2629.34 866 2629.54 866.72 ;
    END
  END in_chan[2]
  PIN in_chan[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.114000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.193000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.652909 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 71.890244 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2630.3 866 2630.5 866.72 ;
    END
  END in_chan[3]
  PIN in_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2565.98 866 2566.18 866.72 ;
    END
  END in_end
  PIN in_hard[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2531.42 866 2531.62 866.72 ;
    END
  END in_hard[0]
  PIN in_hard[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.657167 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 72.390703 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2563.1 866 2563.3 866.72 ;
    END
  END in_hard[1]
  PIN in_hard[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.023900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.616500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 16.254843 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 75.080244 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2534.3 866 2534.5 866.72 ;
    END
  END in_hard[2]
  PIN in_hard[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.986442 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 63.898728 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2523.74 866 2523.94 866.72 ;
    END
  END in_hard[3]
  PIN in_hard[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.406000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.007000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.036248 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 64.122856 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2556.38 866 2556.58 866.72 ;
    END
  END in_hard[4]
  PIN in_hard[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.986442 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 63.898728 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2525.66 866 2525.86 866.72 ;
    END
  END in_hard[5]
  PIN in_hard[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2528.54 866 2528.74 866.72 ;
    END
  END in_hard[6]
  PIN in_hard[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2529.5 866 2529.7 866.72 ;
    END
  END in_hard[7]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.953000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.968500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2568.86 866 2569.06 866.72 ;
    END
  END in_ready
  PIN in_rel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2493.98 866 2494.18 866.72 ;
    END
  END in_rel[0]
  PIN in_rel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2515.1 866 2515.3 866.72 ;
    END
  END in_rel[1]
  PIN in_rel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.406000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.007000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.036248 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 64.122856 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2514.14 866 2514.34 866.72 ;
    END
  END in_rel[2]
  PIN in_rel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.986442 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 63.898728 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2492.06 866 2492.26 866.72 ;
    END
  END in_rel[3]
  PIN in_rel[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2493.02 866 2493.22 866.72 ;
    END
  END in_rel[4]
  PIN in_rel[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.406000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.007000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.036248 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 64.122856 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2532.38 866 2532.58 866.72 ;
    END
  END in_rel[5]
  PIN in_second[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2516.06 866 2516.26 866.72 ;
    END
  END in_second[0]
  PIN in_second[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.657167 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 72.390703 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2513.18 866 2513.38 866.72 ;
    END
  END in_second[1]
  PIN in_second[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.657167 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 72.390703 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2509.34 866 2509.54 866.72 ;
    END
  END in_second[2]
  PIN in_second[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.207900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.634000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.111500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.033000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 5.031821 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 24.576647 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2512.22 866 2512.42 866.72 ;
    END
  END in_second[3]
  PIN in_second[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.986442 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 63.898728 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2527.58 866 2527.78 866.72 ;
    END
  END in_second[4]
  PIN in_second[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.406000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.007000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.036248 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 64.122856 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2517.02 866 2517.22 866.72 ;
    END
  END in_second[5]
  PIN in_second[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.657167 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 72.390703 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2533.34 866 2533.54 866.72 ;
    END
  END in_second[6]
  PIN in_second[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.657167 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 72.390703 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2517.98 866 2518.18 866.72 ;
    END
  END in_second[7]
  PIN in_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.406000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.007000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.036248 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 64.122856 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2564.06 866 2564.26 866.72 ;
    END
  END in_start
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 12.923908 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 59.117322 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2565.02 866 2565.22 866.72 ;
    END
  END in_valid
  PIN out_byte[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2952.86 0 2953.06 0.72 ;
    END
  END out_byte[0]
  PIN out_byte[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.321000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.624500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2936.54 0 2936.74 0.72 ;
    END
  END out_byte[1]
  PIN out_byte[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2944.22 0 2944.42 0.72 ;
    END
  END out_byte[2]
  PIN out_byte[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.658000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.141000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2954.78 0 2954.98 0.72 ;
    END
  END out_byte[3]
  PIN out_byte[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2945.18 0 2945.38 0.72 ;
    END
  END out_byte[4]
  PIN out_byte[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.562000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.709000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2937.5 0 2937.7 0.72 ;
    END
  END out_byte[5]
  PIN out_byte[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2953.82 0 2954.02 0.72 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.658000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.141000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2946.14 0 2946.34 0.72 ;
    END
  END out_byte[7]
  PIN out_chan[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2908.7 0 2908.9 0.72 ;
    END
  END out_chan[0]
  PIN out_chan[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2906.78 0 2906.98 0.72 ;
    END
  END out_chan[1]
  PIN out_chan[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.658000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.141000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2910.62 0 2910.82 0.72 ;
    END
  END out_chan[2]
  PIN out_chan[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2913.5 0 2913.7 0.72 ;
    END
  END out_chan[3]
  PIN out_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2916.38 0 2916.58 0.72 ;
    END
  END out_end
  PIN out_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2909.66 0 2909.86 0.72 ;
    END
  END out_fail
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.913000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.288500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal2 ;
    ANTENNAMAXAREACAR 9.845836 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 44.426256 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.114749 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2891.42 0 2891.62 0.72 ;
    END
  END out_ready
  PIN out_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2919.26 0 2919.46 0.72 ;
    END
  END out_start
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2890.46 0 2890.66 0.72 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.496900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 126.318000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.412000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 568.971000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.868800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 33.640794 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 151.559399 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.037325 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 340.1 0.72 340.3 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.877000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.126500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 14.860226 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 68.323171 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 341.78 0.72 341.98 ;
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
        RECT  0 340.94 0.72 341.14 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.877000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.126500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.254222 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 70.096154 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 339.26 0.72 339.46 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.608819 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.191839 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 338.42 0.72 338.62 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.837000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 17.446500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 20.545029 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 93.904785 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.46 0.72 343.66 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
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
        RECT  0 344.3 0.72 344.5 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.357000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 15.286500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.505629 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 80.227486 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 342.62 0.72 342.82 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.877000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.126500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 14.860226 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 68.323171 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 345.14 0.72 345.34 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.608819 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.191839 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.54 0.72 311.74 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 318.26 3406.88 318.46 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.103900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 5.434000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 5.143500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 24.633000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 303.14 3406.88 303.34 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.703000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 17.023500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 305.66 3406.88 305.86 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.349000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.750500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 317.42 3406.88 317.62 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.733000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.478500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 313.22 3406.88 313.42 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.527900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 8.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.551500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 40.509000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 308.18 3406.88 308.38 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 5.095000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 23.287500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 300.62 3406.88 300.82 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.383900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.510000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.903500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 20.475000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 299.78 3406.88 299.98 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.575900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 6.694000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.767500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 30.303000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 301.46 3406.88 301.66 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.069000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.990500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 26.848969 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 122.272515 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 292.22 0.72 292.42 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 4.986215 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 22.239455 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 559.34 0.72 559.54 ;
    END
  END scan_en
  PIN scan_in[0]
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
        RECT  0 129.26 0.72 129.46 ;
    END
  END scan_in[0]
  PIN scan_in[1]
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
        RECT  0 216.62 0.72 216.82 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 23.640110 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 104.565019 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 303.56 0.72 303.76 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.997000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.166500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 22.614469 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 99.949634 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.92 0.72 391.12 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.997000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.166500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 23.479854 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 101.048535 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 478.28 0.72 478.48 ;
    END
  END scan_in[4]
  PIN scan_in[5]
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
        RECT  0 565.64 0.72 565.84 ;
    END
  END scan_in[5]
  PIN scan_in[6]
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
        RECT  0 652.58 0.72 652.78 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.194522 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.308800 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 739.94 0.72 740.14 ;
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
        RECT  3406.16 129.26 3406.88 129.46 ;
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
        RECT  3406.16 216.62 3406.88 216.82 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.047900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 6.106000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.508500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 27.657000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 303.56 3406.88 303.76 ;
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
        RECT  3406.16 390.92 3406.88 391.12 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 478.28 3406.88 478.48 ;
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
        RECT  3406.16 565.64 3406.88 565.84 ;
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
        RECT  3406.16 652.58 3406.88 652.78 ;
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
        RECT  3406.16 739.94 3406.88 740.14 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.824900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 38.746000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.388000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 174.537000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.813800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 73.067462 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 329.834112 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.310519 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 288.02 0.72 288.22 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3310.18 11.12 3312.38 858.28 ;
        RECT  3209.38 11.12 3211.58 858.28 ;
        RECT  3108.58 11.12 3110.78 858.28 ;
        RECT  3007.78 11.12 3009.98 858.28 ;
        RECT  2906.98 11.12 2909.18 858.28 ;
        RECT  2806.18 11.12 2808.38 858.28 ;
        RECT  2705.38 11.12 2707.58 858.28 ;
        RECT  2604.58 11.12 2606.78 858.28 ;
        RECT  2503.78 11.12 2505.98 858.28 ;
        RECT  2402.98 11.12 2405.18 858.28 ;
        RECT  2302.18 11.12 2304.38 858.28 ;
        RECT  2201.38 11.12 2203.58 858.28 ;
        RECT  2100.58 11.12 2102.78 858.28 ;
        RECT  1999.78 11.12 2001.98 858.28 ;
        RECT  1898.98 11.12 1901.18 858.28 ;
        RECT  1798.18 11.12 1800.38 858.28 ;
        RECT  1697.38 11.12 1699.58 858.28 ;
        RECT  1596.58 11.12 1598.78 858.28 ;
        RECT  1495.78 11.12 1497.98 858.28 ;
        RECT  1394.98 11.12 1397.18 858.28 ;
        RECT  1294.18 11.12 1296.38 858.28 ;
        RECT  1193.38 11.12 1195.58 858.28 ;
        RECT  1092.58 11.12 1094.78 858.28 ;
        RECT  991.78 11.12 993.98 858.28 ;
        RECT  890.98 11.12 893.18 858.28 ;
        RECT  790.18 11.12 792.38 858.28 ;
        RECT  689.38 11.12 691.58 858.28 ;
        RECT  588.58 11.12 590.78 858.28 ;
        RECT  487.78 11.12 489.98 858.28 ;
        RECT  386.98 11.12 389.18 858.28 ;
        RECT  286.18 11.12 288.38 858.28 ;
        RECT  185.38 11.12 187.58 858.28 ;
        RECT  84.58 11.12 86.78 858.28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3360.58 10.71 3362.78 858.69 ;
        RECT  3259.78 10.71 3261.98 858.69 ;
        RECT  3158.98 10.71 3161.18 858.69 ;
        RECT  3058.18 10.71 3060.38 858.69 ;
        RECT  2957.38 10.71 2959.58 858.69 ;
        RECT  2856.58 10.71 2858.78 858.69 ;
        RECT  2755.78 10.71 2757.98 858.69 ;
        RECT  2654.98 10.71 2657.18 858.69 ;
        RECT  2554.18 10.71 2556.38 858.69 ;
        RECT  2453.38 10.71 2455.58 858.69 ;
        RECT  2352.58 11.12 2354.78 858.28 ;
        RECT  2251.78 11.12 2253.98 858.28 ;
        RECT  2150.98 11.12 2153.18 858.28 ;
        RECT  2050.18 11.12 2052.38 858.28 ;
        RECT  1949.38 11.12 1951.58 858.28 ;
        RECT  1848.58 11.12 1850.78 858.28 ;
        RECT  1747.78 11.12 1749.98 858.28 ;
        RECT  1646.98 11.12 1649.18 858.28 ;
        RECT  1546.18 11.12 1548.38 858.28 ;
        RECT  1445.38 11.12 1447.58 858.28 ;
        RECT  1344.58 11.12 1346.78 858.28 ;
        RECT  1243.78 11.12 1245.98 858.28 ;
        RECT  1142.98 11.12 1145.18 858.28 ;
        RECT  1042.18 11.12 1044.38 858.28 ;
        RECT  941.38 11.12 943.58 858.28 ;
        RECT  840.58 11.12 842.78 858.28 ;
        RECT  739.78 11.12 741.98 858.28 ;
        RECT  638.98 11.12 641.18 858.28 ;
        RECT  538.18 11.12 540.38 858.28 ;
        RECT  437.38 11.12 439.58 858.28 ;
        RECT  336.58 11.12 338.78 858.28 ;
        RECT  235.78 11.12 237.98 858.28 ;
        RECT  134.98 11.12 137.18 858.28 ;
        RECT  34.18 11.12 36.38 858.28 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 3406.88 866.72 ;
    LAYER Metal2 ;
     RECT  0 0 3406.88 866.72 ;
    LAYER Metal3 ;
     RECT  0 0 3406.88 866.72 ;
    LAYER Metal4 ;
     RECT  0 0 3406.88 866.72 ;
    LAYER Metal5 ;
     RECT  0 0 3406.88 866.72 ;
    LAYER TopMetal1 ;
     RECT  0 0 3406.88 866.72 ;
  END
END rsdec
END LIBRARY
