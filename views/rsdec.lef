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
    ANTENNAPARTIALMETALAREA 2.160900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 356.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.900000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1606.230000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.385200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 118.085697 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 531.515568 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 442.58 0.72 442.78 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 3.712435 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 16.507445 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.98 0.72 535.18 ;
    END
  END core_rst_n
  PIN in_chan[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.826000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.897000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal3 ;
    ANTENNAMAXAREACAR 9.813732 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 44.841069 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.229498 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2628.38 866 2628.58 866.72 ;
    END
  END in_chan[0]
  PIN in_chan[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.953000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 8.968500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 9.846623 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 44.936680 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2627.42 866 2627.62 866.72 ;
    END
  END in_chan[1]
  PIN in_chan[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.051900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.018000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.409500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.761000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.534710 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 30.858349 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2629.34 866 2629.54 866.72 ;
    END
  END in_chan[2]
  PIN in_chan[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.951220 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 59.732646 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2623.58 866 2623.78 866.72 ;
    END
  END in_chan[3]
  PIN in_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.910000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.275000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.825402 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 76.674046 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2490.14 866 2490.34 866.72 ;
    END
  END in_end
  PIN in_hard[0]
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
        RECT  2502.62 866 2502.82 866.72 ;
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
        RECT  2484.38 866 2484.58 866.72 ;
    END
  END in_hard[1]
  PIN in_hard[2]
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
        RECT  2487.26 866 2487.46 866.72 ;
    END
  END in_hard[2]
  PIN in_hard[3]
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
        RECT  2501.66 866 2501.86 866.72 ;
    END
  END in_hard[3]
  PIN in_hard[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.174000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.463000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 18.286387 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 83.248479 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2498.78 866 2498.98 866.72 ;
    END
  END in_hard[4]
  PIN in_hard[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.174000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.463000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 18.286387 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 83.248479 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2493.02 866 2493.22 866.72 ;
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
        RECT  2491.1 866 2491.3 866.72 ;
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
        RECT  2489.18 866 2489.38 866.72 ;
    END
  END in_hard[7]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.191900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 2.074000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.039500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.513000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2508.38 866 2508.58 866.72 ;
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
        RECT  2503.58 866 2503.78 866.72 ;
    END
  END in_rel[0]
  PIN in_rel[1]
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
        RECT  2506.46 866 2506.66 866.72 ;
    END
  END in_rel[1]
  PIN in_rel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.023900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.616500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.192308 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 70.298838 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2499.74 866 2499.94 866.72 ;
    END
  END in_rel[2]
  PIN in_rel[3]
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
        RECT  2505.5 866 2505.7 866.72 ;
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
        RECT  2504.54 866 2504.74 866.72 ;
    END
  END in_rel[4]
  PIN in_rel[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.779900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.634000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.685500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.033000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.258717 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 70.597676 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2497.82 866 2498.02 866.72 ;
    END
  END in_rel[5]
  PIN in_second[0]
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
        RECT  2483.42 866 2483.62 866.72 ;
    END
  END in_second[0]
  PIN in_second[1]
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
        RECT  2494.94 866 2495.14 866.72 ;
    END
  END in_second[1]
  PIN in_second[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.023900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.922000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.616500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.329000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.317377 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 79.861650 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2482.46 866 2482.66 866.72 ;
    END
  END in_second[2]
  PIN in_second[3]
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
        RECT  2495.9 866 2496.1 866.72 ;
    END
  END in_second[3]
  PIN in_second[4]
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
        RECT  2488.22 866 2488.42 866.72 ;
    END
  END in_second[4]
  PIN in_second[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.814000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.843000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.294134 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 74.283343 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2485.34 866 2485.54 866.72 ;
    END
  END in_second[5]
  PIN in_second[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.174000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.463000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 18.286387 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 83.248479 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2500.7 866 2500.9 866.72 ;
    END
  END in_second[6]
  PIN in_second[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.207900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.111500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 8.817101 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 41.610404 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2496.86 866 2497.06 866.72 ;
    END
  END in_second[7]
  PIN in_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.023900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.616500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.192308 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 70.298838 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2486.3 866 2486.5 866.72 ;
    END
  END in_start
  PIN in_valid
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
        RECT  2507.42 866 2507.62 866.72 ;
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
        RECT  2786.78 0 2786.98 0.72 ;
    END
  END out_byte[0]
  PIN out_byte[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.658000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.141000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2788.7 0 2788.9 0.72 ;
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
        RECT  2787.74 0 2787.94 0.72 ;
    END
  END out_byte[2]
  PIN out_byte[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2754.14 0 2754.34 0.72 ;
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
        RECT  2752.22 0 2752.42 0.72 ;
    END
  END out_byte[4]
  PIN out_byte[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2758.94 0 2759.14 0.72 ;
    END
  END out_byte[5]
  PIN out_byte[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2729.18 0 2729.38 0.72 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.223900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.183500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2730.14 0 2730.34 0.72 ;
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
        RECT  2771.42 0 2771.62 0.72 ;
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
        RECT  2751.26 0 2751.46 0.72 ;
    END
  END out_chan[1]
  PIN out_chan[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2772.38 0 2772.58 0.72 ;
    END
  END out_chan[2]
  PIN out_chan[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.658000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.141000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2770.46 0 2770.66 0.72 ;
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
        RECT  2745.5 0 2745.7 0.72 ;
    END
  END out_end
  PIN out_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2769.5 0 2769.7 0.72 ;
    END
  END out_fail
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal3 ;
    ANTENNAMAXAREACAR 10.233313 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 46.729180 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.229498 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2727.26 0 2727.46 0.72 ;
    END
  END out_ready
  PIN out_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2775.26 0 2775.46 0.72 ;
    END
  END out_start
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.658000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.141000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2728.22 0 2728.42 0.72 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 224.392000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1010.484000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 313.881721 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1413.498760 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 510.62 0.72 510.82 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.648900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 31.829000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.096000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 144.130500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 194.906192 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 883.557693 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 530.78 0.72 530.98 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.312900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 40.629000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.584000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 183.190500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.722327 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 885.541745 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 525.74 0.72 525.94 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.816900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 40.607000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.852000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 184.171500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 194.090057 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 882.417918 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 523.22 0.72 523.42 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 40.611000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 183.829500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.178237 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 885.626173 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 521.54 0.72 521.74 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 38.591900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 31.487000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 173.839500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 143.311500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 179.236580 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 818.414500 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.38 0.72 522.58 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 21.313000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 98.968500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 190.858053 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.676259 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 524.06 0.72 524.26 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 29.778000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 137.961000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 173.730216 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 807.581628 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 526.58 0.72 526.78 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 51.035900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.396900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 33.459000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 229.837500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.962000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 155.605500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 188.290261 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 878.082458 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 524.9 0.72 525.1 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.328900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 41.089000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.656000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 185.440500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.450282 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 884.317543 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.66 0.72 557.86 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.383900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 11.650000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.903500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 52.605000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 539.18 3406.88 539.38 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.047900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 10.474000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.508500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 47.313000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 540.02 3406.88 540.22 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 523.22 3406.88 523.42 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.967900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 14.926000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.031500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 67.347000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 513.14 3406.88 513.34 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.575900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 11.818000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.767500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 53.361000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 512.3 3406.88 512.5 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.383900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 15.094000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.903500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 68.103000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 513.98 3406.88 514.18 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.047900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 14.875000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.508500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 67.117500 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 532.46 3406.88 532.66 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.575900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 14.758000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.767500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 66.591000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 527.42 3406.88 527.62 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.637000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.046500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 554.3 3406.88 554.5 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 3.828233 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 17.028536 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 543.38 0.72 543.58 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.205000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.102500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 4.523022 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 20.155087 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 459.38 0.72 459.58 ;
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
    ANTENNAMAXAREACAR 23.640110 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 104.565019 LAYER Metal3 ;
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
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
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
    ANTENNAPARTIALMETALAREA 0.047900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 7.450000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.508500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 33.705000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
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
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 58.234000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 262.233000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.813800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 86.907226 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 392.025068 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.310519 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 539.18 0.72 539.38 ;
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
