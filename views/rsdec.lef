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
    ANTENNAPARTIALMETALAREA 0.175900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.816900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 372.544000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.967500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.852000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1679.328000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.385200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 117.045640 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 527.544803 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 424.94 0.72 425.14 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 25.114000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 113.193000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal5 ;
    ANTENNAMAXAREACAR 81.796568 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 369.882391 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.458996 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 440.06 0.72 440.26 ;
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
        RECT  2667.74 866 2667.94 866.72 ;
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
        RECT  2665.82 866 2666.02 866.72 ;
    END
  END in_chan[1]
  PIN in_chan[2]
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
        RECT  2678.3 866 2678.5 866.72 ;
    END
  END in_chan[2]
  PIN in_chan[3]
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
        RECT  2675.42 866 2675.62 866.72 ;
    END
  END in_chan[3]
  PIN in_end
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.955900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.210000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.977500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.625000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 9.149143 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 43.104594 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2580.38 866 2580.58 866.72 ;
    END
  END in_end
  PIN in_hard[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.275900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.346000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.417500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 1.737000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 36.822345 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 161.089744 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2578.46 866 2578.66 866.72 ;
    END
  END in_hard[0]
  PIN in_hard[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.717000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 16.906500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 21.291367 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 96.770891 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2571.74 866 2571.94 866.72 ;
    END
  END in_hard[1]
  PIN in_hard[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 36.229854 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 161.712455 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2570.78 866 2570.98 866.72 ;
    END
  END in_hard[2]
  PIN in_hard[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.037000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 9.346500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 11.994190 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 54.933592 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2574.62 866 2574.82 866.72 ;
    END
  END in_hard[3]
  PIN in_hard[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.261000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.854500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 18.767848 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 85.415053 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2555.42 866 2555.62 866.72 ;
    END
  END in_hard[4]
  PIN in_hard[5]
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
        RECT  2573.66 866 2573.86 866.72 ;
    END
  END in_hard[5]
  PIN in_hard[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.918000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 17.811000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 22.403708 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 101.776426 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2572.7 866 2572.9 866.72 ;
    END
  END in_hard[6]
  PIN in_hard[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.023900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.922000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.616500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.329000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 21.036248 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 96.596569 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2569.82 866 2570.02 866.72 ;
    END
  END in_hard[7]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.023900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.306000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.616500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 6.057000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  2583.26 866 2583.46 866.72 ;
    END
  END in_ready
  PIN in_rel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.711900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.826000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.379500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 3.897000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 6.559215 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 31.449917 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2543.9 866 2544.1 866.72 ;
    END
  END in_rel[0]
  PIN in_rel[1]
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
        RECT  2546.78 866 2546.98 866.72 ;
    END
  END in_rel[1]
  PIN in_rel[2]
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
        RECT  2545.82 866 2546.02 866.72 ;
    END
  END in_rel[2]
  PIN in_rel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.594000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 7.353000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 21.501107 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 98.688434 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2542.94 866 2543.14 866.72 ;
    END
  END in_rel[3]
  PIN in_rel[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.207900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.690000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.111500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 7.785000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 10.875761 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 50.874378 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2541.98 866 2542.18 866.72 ;
    END
  END in_rel[4]
  PIN in_rel[5]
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
        RECT  2547.74 866 2547.94 866.72 ;
    END
  END in_rel[5]
  PIN in_second[0]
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
        RECT  2544.86 866 2545.06 866.72 ;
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
    ANTENNAMAXAREACAR 19.376038 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 89.125623 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2564.06 866 2564.26 866.72 ;
    END
  END in_second[1]
  PIN in_second[2]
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
        RECT  2560.22 866 2560.42 866.72 ;
    END
  END in_second[2]
  PIN in_second[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.261000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 14.854500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 18.767848 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 85.415053 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2558.3 866 2558.5 866.72 ;
    END
  END in_second[3]
  PIN in_second[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.502000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 11.439000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 14.567516 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 66.513559 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2576.54 866 2576.74 866.72 ;
    END
  END in_second[4]
  PIN in_second[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.909000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 17.770500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 22.353902 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 101.552297 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2565.02 866 2565.22 866.72 ;
    END
  END in_second[5]
  PIN in_second[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.123900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.922000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.733500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 4.329000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.635532 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 56.749085 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2575.58 866 2575.78 866.72 ;
    END
  END in_second[6]
  PIN in_second[7]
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
        RECT  2559.26 866 2559.46 866.72 ;
    END
  END in_second[7]
  PIN in_start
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
        RECT  2568.86 866 2569.06 866.72 ;
    END
  END in_start
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 1.114000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.193000 LAYER Metal3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 18.844771 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 86.734920 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal2 ;
        RECT  2579.42 866 2579.62 866.72 ;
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
        RECT  2771.42 0 2771.62 0.72 ;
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
        RECT  2798.3 0 2798.5 0.72 ;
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
        RECT  2766.62 0 2766.82 0.72 ;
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
        RECT  2785.82 0 2786.02 0.72 ;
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
        RECT  2801.18 0 2801.38 0.72 ;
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
        RECT  2794.46 0 2794.66 0.72 ;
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
        RECT  2802.14 0 2802.34 0.72 ;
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
        RECT  2761.82 0 2762.02 0.72 ;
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
        RECT  2737.82 0 2738.02 0.72 ;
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
        RECT  2736.86 0 2737.06 0.72 ;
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
        RECT  2733.02 0 2733.22 0.72 ;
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
        RECT  2732.06 0 2732.26 0.72 ;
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
        RECT  2781.02 0 2781.22 0.72 ;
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
        RECT  2746.46 0 2746.66 0.72 ;
    END
  END out_fail
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.709000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.370500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 15.713061 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 71.668512 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.199779 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  2711.9 0 2712.1 0.72 ;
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
        RECT  2765.66 0 2765.86 0.72 ;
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
        RECT  2709.02 0 2709.22 0.72 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.480900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 170.344000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.340000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 767.268000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 3.868800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 44.238912 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 199.297457 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.037325 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 423.26 0.72 423.46 ;
    END
  END ring_clk
  PIN ring_in_data[0]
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
        RECT  0 487.94 0.72 488.14 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.381000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.894500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.164638 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 70.174323 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 486.26 0.72 486.46 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.997000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.166500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.574710 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.519646 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 485.42 0.72 485.62 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.765000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.622500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 18.219425 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 83.920864 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 487.1 0.72 487.3 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 15.319591 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 70.871611 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 488.78 0.72 488.98 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.877000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.126500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 17.444660 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 80.434422 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 489.62 0.72 489.82 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.261000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 14.854500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 20.499447 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 94.180963 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 490.46 0.72 490.66 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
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
        RECT  0 491.3 0.72 491.5 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.973000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.558500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 18.905645 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 87.008855 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 478.7 0.72 478.9 ;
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
        RECT  3406.16 469.46 3406.88 469.66 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.239900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 5.182000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.255500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 23.499000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 466.94 3406.88 467.14 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.637000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.046500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 462.74 3406.88 462.94 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.733000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.478500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 456.02 3406.88 456.22 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.047900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 3.334000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.508500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 15.183000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 455.18 3406.88 455.38 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.943000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 18.103500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 451.82 3406.88 452.02 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.431900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 4.510000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.119500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 20.475000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 466.1 3406.88 466.3 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.869000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.590500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 464.42 3406.88 464.62 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.253000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.318500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  3406.16 463.58 3406.88 463.78 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.589000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.830500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal3 ;
    ANTENNAMAXAREACAR 11.679594 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 53.237445 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.229498 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 448.46 0.72 448.66 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.997000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.166500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.574710 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.519646 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 349.34 0.72 349.54 ;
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
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.194522 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.308800 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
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
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.194522 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.308800 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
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
    ANTENNAMAXAREACAR 23.479854 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 101.048535 LAYER Metal3 ;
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
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.152900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 27.198000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 5.364000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 126.891000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 185.456835 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 863.339790 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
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
    ANTENNAPARTIALMETALAREA 2.253000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.318500 LAYER Metal3 ;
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
    ANTENNAPARTIALMETALAREA 0.480900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 156.687000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.340000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 708.151500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.813800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.072500 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 882.601991 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.443598 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 445.1 0.72 445.3 ;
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
