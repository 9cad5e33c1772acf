# Generated file, do not edit. Written by make handoff (flow/abstract.tcl)
# from the final layout of rsdec_compact.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rsdec
  FOREIGN rsdec 0 0 ;
  CLASS BLOCK ;
  SIZE 3134.72 BY 798.68 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.175900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.908900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 334.182000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.967500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.766000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1506.519000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.385200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 99.344471 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 447.836367 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 390.92 0.72 391.12 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.564900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 29.794000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.718000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 134.253000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 43.418528 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 195.669976 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.04 0.72 406.24 ;
    END
  END core_rst_n
  PIN in_chan[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.057000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.936500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 15.024860 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 68.238743 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2599.1 797.96 2599.3 798.68 ;
    END
  END in_chan[0]
  PIN in_chan[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.306000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 6.057000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.907305 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 91.516326 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2597.18 797.96 2597.38 798.68 ;
    END
  END in_chan[1]
  PIN in_chan[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.851783 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.785179 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2609.66 797.96 2609.86 798.68 ;
    END
  END in_chan[2]
  PIN in_chan[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.207900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.111500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 4.500554 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 22.185944 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2606.78 797.96 2606.98 798.68 ;
    END
  END in_chan[3]
  PIN in_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.619900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 7.465500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 7.289707 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 34.737134 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2511.74 797.96 2511.94 798.68 ;
    END
  END in_end
  PIN in_hard[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.301000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.534500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.455175 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.508025 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2509.82 797.96 2510.02 798.68 ;
    END
  END in_hard[0]
  PIN in_hard[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.877000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.126500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.642779 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 75.852242 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2503.1 797.96 2503.3 798.68 ;
    END
  END in_hard[1]
  PIN in_hard[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.078000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.031000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 17.755119 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 80.857776 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2502.14 797.96 2502.34 798.68 ;
    END
  END in_hard[2]
  PIN in_hard[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.156900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 3.670000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.882000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 16.695000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 23.763974 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 109.845048 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal2 ;
        RECT  2505.98 797.96 2506.18 798.68 ;
    END
  END in_hard[3]
  PIN in_hard[4]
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
        RECT  2486.78 797.96 2486.98 798.68 ;
    END
  END in_hard[4]
  PIN in_hard[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.453000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 15.718500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 19.830382 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 90.196459 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2505.02 797.96 2505.22 798.68 ;
    END
  END in_hard[5]
  PIN in_hard[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.813000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 17.338500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 21.822635 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 99.161594 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2504.06 797.96 2504.26 798.68 ;
    END
  END in_hard[6]
  PIN in_hard[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.376038 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 89.125623 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2501.18 797.96 2501.38 798.68 ;
    END
  END in_hard[7]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.634000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.033000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2514.62 797.96 2514.82 798.68 ;
    END
  END in_ready
  PIN in_rel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.252900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.830000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 1.314000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.915000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 17.986442 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 83.846154 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal2 ;
        RECT  2475.26 797.96 2475.46 798.68 ;
    END
  END in_rel[0]
  PIN in_rel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.517709 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 66.289430 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2478.14 797.96 2478.34 798.68 ;
    END
  END in_rel[1]
  PIN in_rel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.310000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.575000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.504981 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.732153 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2477.18 797.96 2477.38 798.68 ;
    END
  END in_rel[2]
  PIN in_rel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.517709 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 66.289430 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2474.3 797.96 2474.5 798.68 ;
    END
  END in_rel[3]
  PIN in_rel[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.301000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.534500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.455175 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.508025 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2473.34 797.96 2473.54 798.68 ;
    END
  END in_rel[4]
  PIN in_rel[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.634000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.033000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 16.188434 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 74.781406 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2479.1 797.96 2479.3 798.68 ;
    END
  END in_rel[5]
  PIN in_second[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.982000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.599000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 17.223852 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 78.467073 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2476.22 797.96 2476.42 798.68 ;
    END
  END in_second[0]
  PIN in_second[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 16.719702 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 77.172109 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2495.42 797.96 2495.62 798.68 ;
    END
  END in_second[1]
  PIN in_second[2]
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
        RECT  2491.58 797.96 2491.78 798.68 ;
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
        RECT  2489.66 797.96 2489.86 798.68 ;
    END
  END in_second[3]
  PIN in_second[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.375900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.867500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 11.473437 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 53.563919 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2507.9 797.96 2508.1 798.68 ;
    END
  END in_second[4]
  PIN in_second[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.982000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.599000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 17.223852 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 78.467073 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2496.38 797.96 2496.58 798.68 ;
    END
  END in_second[5]
  PIN in_second[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.822000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 17.379000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 21.872441 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 99.385723 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2506.94 797.96 2507.14 798.68 ;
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
        RECT  2490.62 797.96 2490.82 798.68 ;
    END
  END in_second[7]
  PIN in_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.645000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 16.582500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 20.892917 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 94.977864 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2500.22 797.96 2500.42 798.68 ;
    END
  END in_start
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.517709 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 66.289430 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2510.78 797.96 2510.98 798.68 ;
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
        RECT  2557.34 0 2557.54 0.72 ;
    END
  END out_byte[0]
  PIN out_byte[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.457000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.236500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2584.22 0 2584.42 0.72 ;
    END
  END out_byte[1]
  PIN out_byte[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.391900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.156900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.326000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.939500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.882000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.647000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal2 ;
        RECT  2552.54 0 2552.74 0.72 ;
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
        RECT  2571.74 0 2571.94 0.72 ;
    END
  END out_byte[3]
  PIN out_byte[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.321000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 10.624500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2587.1 0 2587.3 0.72 ;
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
        RECT  2580.38 0 2580.58 0.72 ;
    END
  END out_byte[5]
  PIN out_byte[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.562000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.709000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2588.06 0 2588.26 0.72 ;
    END
  END out_byte[6]
  PIN out_byte[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.359900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.795500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2547.74 0 2547.94 0.72 ;
    END
  END out_byte[7]
  PIN out_chan[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.318000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 15.111000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2523.74 0 2523.94 0.72 ;
    END
  END out_chan[0]
  PIN out_chan[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.501000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 15.934500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2522.78 0 2522.98 0.72 ;
    END
  END out_chan[1]
  PIN out_chan[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.077000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.026500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2518.94 0 2519.14 0.72 ;
    END
  END out_chan[2]
  PIN out_chan[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.278000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.931000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2517.98 0 2518.18 0.72 ;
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
        RECT  2566.94 0 2567.14 0.72 ;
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
        RECT  2532.38 0 2532.58 0.72 ;
    END
  END out_fail
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.901000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 13.234500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 16.775595 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 76.449917 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2497.82 0 2498.02 0.72 ;
    END
  END out_ready
  PIN out_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.745000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.532500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  2551.58 0 2551.78 0.72 ;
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
        RECT  2494.94 0 2495.14 0.72 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.580900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 144.020000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.790000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 648.450000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.868800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 37.695281 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 169.758065 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.037325 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 389.24 0.72 389.44 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 14.589098 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 67.584395 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.92 0.72 454.12 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.553127 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 89.922524 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 452.24 0.72 452.44 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 16.448534 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 75.951854 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 451.4 0.72 451.6 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.877000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.126500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 22.558108 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 103.444937 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.08 0.72 453.28 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.643885 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 81.330936 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 454.76 0.72 454.96 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 16.448534 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 75.951854 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 455.6 0.72 455.8 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.643885 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 81.330936 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 456.44 0.72 456.64 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.877000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.126500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 18.839237 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 86.710017 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 457.28 0.72 457.48 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.149000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 14.350500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 19.681989 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 90.021107 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 444.68 0.72 444.88 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.349000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.750500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 435.44 3134.72 435.64 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.733000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.478500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 432.92 3134.72 433.12 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.239900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 3.670000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.255500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 16.695000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 428.72 3134.72 428.92 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.047900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.914000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.508500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.293000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 422 3134.72 422.2 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.447900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.830000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.191500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.915000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 421.16 3134.72 421.36 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 5.565000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 25.222500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 417.8 3134.72 418 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.175000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 14.647500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 432.08 3134.72 432.28 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.199900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.830000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 5.575500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.915000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 430.4 3134.72 430.6 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.431900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.594000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.119500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 20.853000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3134 429.56 3134.72 429.76 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 14.972796 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 68.829738 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 414.44 0.72 414.64 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.093000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.598500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 3.558037 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 15.812656 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 315.32 0.72 315.52 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 87.582418 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 389.510074 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 95.24 0.72 95.44 ;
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
        RECT  0 182.6 0.72 182.8 ;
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
        RECT  0 269.54 0.72 269.74 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 29.890110 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 129.894689 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 356.9 0.72 357.1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.013000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.238500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 29.972528 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 130.265568 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 444.26 0.72 444.46 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 31.428572 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 136.817766 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 531.62 0.72 531.82 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 29.120880 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 126.433151 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.56 0.72 618.76 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 44.916511 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 203.576455 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.92 0.72 706.12 ;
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
        RECT  3134 95.24 3134.72 95.44 ;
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
        RECT  3134 182.6 3134.72 182.8 ;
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
        RECT  3134 269.54 3134.72 269.74 ;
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
        RECT  3134 356.9 3134.72 357.1 ;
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
        RECT  3134 444.26 3134.72 444.46 ;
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
        RECT  3134 531.62 3134.72 531.82 ;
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
        RECT  3134 618.56 3134.72 618.76 ;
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
        RECT  3134 705.92 3134.72 706.12 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.152900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 138.532000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.364000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 631.494000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.813800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 175.855493 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 802.328582 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.354879 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.08 0.72 411.28 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3108.58 11.12 3110.78 790.24 ;
        RECT  3007.78 11.12 3009.98 790.24 ;
        RECT  2906.98 11.12 2909.18 790.24 ;
        RECT  2806.18 11.12 2808.38 790.24 ;
        RECT  2705.38 11.12 2707.58 790.24 ;
        RECT  2604.58 11.12 2606.78 790.24 ;
        RECT  2503.78 11.12 2505.98 790.24 ;
        RECT  2402.98 11.12 2405.18 790.24 ;
        RECT  2302.18 11.12 2304.38 790.24 ;
        RECT  2201.38 11.12 2203.58 790.24 ;
        RECT  2100.58 11.12 2102.78 790.24 ;
        RECT  1999.78 11.12 2001.98 790.24 ;
        RECT  1898.98 11.12 1901.18 790.24 ;
        RECT  1798.18 11.12 1800.38 790.24 ;
        RECT  1697.38 11.12 1699.58 790.24 ;
        RECT  1596.58 11.12 1598.78 790.24 ;
        RECT  1495.78 11.12 1497.98 790.24 ;
        RECT  1394.98 11.12 1397.18 790.24 ;
        RECT  1294.18 11.12 1296.38 790.24 ;
        RECT  1193.38 11.12 1195.58 790.24 ;
        RECT  1092.58 11.12 1094.78 790.24 ;
        RECT  991.78 11.12 993.98 790.24 ;
        RECT  890.98 11.12 893.18 790.24 ;
        RECT  790.18 11.12 792.38 790.24 ;
        RECT  689.38 11.12 691.58 790.24 ;
        RECT  588.58 11.12 590.78 790.24 ;
        RECT  487.78 11.12 489.98 790.24 ;
        RECT  386.98 11.12 389.18 790.24 ;
        RECT  286.18 11.12 288.38 790.24 ;
        RECT  185.38 11.12 187.58 790.24 ;
        RECT  84.58 11.12 86.78 790.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3058.18 10.71 3060.38 790.65 ;
        RECT  2957.38 10.71 2959.58 790.65 ;
        RECT  2856.58 10.71 2858.78 790.65 ;
        RECT  2755.78 10.71 2757.98 790.65 ;
        RECT  2654.98 10.71 2657.18 790.65 ;
        RECT  2554.18 10.71 2556.38 790.65 ;
        RECT  2453.38 10.71 2455.58 790.65 ;
        RECT  2352.58 11.12 2354.78 790.24 ;
        RECT  2251.78 11.12 2253.98 790.24 ;
        RECT  2150.98 11.12 2153.18 790.24 ;
        RECT  2050.18 11.12 2052.38 790.24 ;
        RECT  1949.38 11.12 1951.58 790.24 ;
        RECT  1848.58 11.12 1850.78 790.24 ;
        RECT  1747.78 11.12 1749.98 790.24 ;
        RECT  1646.98 11.12 1649.18 790.24 ;
        RECT  1546.18 11.12 1548.38 790.24 ;
        RECT  1445.38 11.12 1447.58 790.24 ;
        RECT  1344.58 11.12 1346.78 790.24 ;
        RECT  1243.78 11.12 1245.98 790.24 ;
        RECT  1142.98 11.12 1145.18 790.24 ;
        RECT  1042.18 11.12 1044.38 790.24 ;
        RECT  941.38 11.12 943.58 790.24 ;
        RECT  840.58 11.12 842.78 790.24 ;
        RECT  739.78 11.12 741.98 790.24 ;
        RECT  638.98 11.12 641.18 790.24 ;
        RECT  538.18 11.12 540.38 790.24 ;
        RECT  437.38 11.12 439.58 790.24 ;
        RECT  336.58 11.12 338.78 790.24 ;
        RECT  235.78 11.12 237.98 790.24 ;
        RECT  134.98 11.12 137.18 790.24 ;
        RECT  34.18 11.12 36.38 790.24 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 3134.72 798.68 ;
    LAYER Metal2 ;
     RECT  0 0 3134.72 798.68 ;
    LAYER Metal3 ;
     RECT  0 0 3134.72 798.68 ;
    LAYER Metal4 ;
     RECT  0 0 3134.72 798.68 ;
    LAYER Metal5 ;
     RECT  0 0 3134.72 798.68 ;
    LAYER TopMetal1 ;
     RECT  0 0 3134.72 798.68 ;
  END
END rsdec
END LIBRARY
