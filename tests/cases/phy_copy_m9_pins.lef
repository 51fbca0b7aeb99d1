# Abstract written by the hand-off stage of the layout before the mesh ended on M8: its supply pins are M9 straps under an M9 obstruction over the whole macro.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dfe
  FOREIGN dfe 0 0 ;
  CLASS BLOCK ;
  SIZE 153.36 BY 102.6 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.656 0 76.68 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.52 0 71.544 0.084 ;
    END
  END core_rst_n
  PIN dec_decision[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 48.768 153.36 48.792 ;
    END
  END dec_decision[0]
  PIN dec_decision[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.528 153.36 54.552 ;
    END
  END dec_decision[10]
  PIN dec_decision[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.624 153.36 54.648 ;
    END
  END dec_decision[11]
  PIN dec_decision[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 48.864 153.36 48.888 ;
    END
  END dec_decision[1]
  PIN dec_decision[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.92 153.36 49.944 ;
    END
  END dec_decision[2]
  PIN dec_decision[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.016 153.36 50.04 ;
    END
  END dec_decision[3]
  PIN dec_decision[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.072 153.36 51.096 ;
    END
  END dec_decision[4]
  PIN dec_decision[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.168 153.36 51.192 ;
    END
  END dec_decision[5]
  PIN dec_decision[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.224 153.36 52.248 ;
    END
  END dec_decision[6]
  PIN dec_decision[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.32 153.36 52.344 ;
    END
  END dec_decision[7]
  PIN dec_decision[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.376 153.36 53.4 ;
    END
  END dec_decision[8]
  PIN dec_decision[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.472 153.36 53.496 ;
    END
  END dec_decision[9]
  PIN dec_sample[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 48.96 153.36 48.984 ;
    END
  END dec_sample[0]
  PIN dec_sample[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.112 153.36 50.136 ;
    END
  END dec_sample[10]
  PIN dec_sample[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.208 153.36 50.232 ;
    END
  END dec_sample[11]
  PIN dec_sample[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.304 153.36 50.328 ;
    END
  END dec_sample[12]
  PIN dec_sample[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.4 153.36 50.424 ;
    END
  END dec_sample[13]
  PIN dec_sample[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.496 153.36 50.52 ;
    END
  END dec_sample[14]
  PIN dec_sample[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.592 153.36 50.616 ;
    END
  END dec_sample[15]
  PIN dec_sample[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.688 153.36 50.712 ;
    END
  END dec_sample[16]
  PIN dec_sample[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.784 153.36 50.808 ;
    END
  END dec_sample[17]
  PIN dec_sample[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.88 153.36 50.904 ;
    END
  END dec_sample[18]
  PIN dec_sample[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 50.976 153.36 51 ;
    END
  END dec_sample[19]
  PIN dec_sample[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.056 153.36 49.08 ;
    END
  END dec_sample[1]
  PIN dec_sample[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.264 153.36 51.288 ;
    END
  END dec_sample[20]
  PIN dec_sample[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.36 153.36 51.384 ;
    END
  END dec_sample[21]
  PIN dec_sample[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.456 153.36 51.48 ;
    END
  END dec_sample[22]
  PIN dec_sample[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.552 153.36 51.576 ;
    END
  END dec_sample[23]
  PIN dec_sample[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.648 153.36 51.672 ;
    END
  END dec_sample[24]
  PIN dec_sample[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.744 153.36 51.768 ;
    END
  END dec_sample[25]
  PIN dec_sample[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.84 153.36 51.864 ;
    END
  END dec_sample[26]
  PIN dec_sample[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 51.936 153.36 51.96 ;
    END
  END dec_sample[27]
  PIN dec_sample[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.032 153.36 52.056 ;
    END
  END dec_sample[28]
  PIN dec_sample[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.128 153.36 52.152 ;
    END
  END dec_sample[29]
  PIN dec_sample[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.152 153.36 49.176 ;
    END
  END dec_sample[2]
  PIN dec_sample[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.416 153.36 52.44 ;
    END
  END dec_sample[30]
  PIN dec_sample[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.512 153.36 52.536 ;
    END
  END dec_sample[31]
  PIN dec_sample[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.608 153.36 52.632 ;
    END
  END dec_sample[32]
  PIN dec_sample[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.704 153.36 52.728 ;
    END
  END dec_sample[33]
  PIN dec_sample[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.8 153.36 52.824 ;
    END
  END dec_sample[34]
  PIN dec_sample[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.896 153.36 52.92 ;
    END
  END dec_sample[35]
  PIN dec_sample[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 52.992 153.36 53.016 ;
    END
  END dec_sample[36]
  PIN dec_sample[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.088 153.36 53.112 ;
    END
  END dec_sample[37]
  PIN dec_sample[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.184 153.36 53.208 ;
    END
  END dec_sample[38]
  PIN dec_sample[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.28 153.36 53.304 ;
    END
  END dec_sample[39]
  PIN dec_sample[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.248 153.36 49.272 ;
    END
  END dec_sample[3]
  PIN dec_sample[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.568 153.36 53.592 ;
    END
  END dec_sample[40]
  PIN dec_sample[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.664 153.36 53.688 ;
    END
  END dec_sample[41]
  PIN dec_sample[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.76 153.36 53.784 ;
    END
  END dec_sample[42]
  PIN dec_sample[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.856 153.36 53.88 ;
    END
  END dec_sample[43]
  PIN dec_sample[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 53.952 153.36 53.976 ;
    END
  END dec_sample[44]
  PIN dec_sample[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.048 153.36 54.072 ;
    END
  END dec_sample[45]
  PIN dec_sample[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.144 153.36 54.168 ;
    END
  END dec_sample[46]
  PIN dec_sample[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.24 153.36 54.264 ;
    END
  END dec_sample[47]
  PIN dec_sample[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.336 153.36 54.36 ;
    END
  END dec_sample[48]
  PIN dec_sample[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.432 153.36 54.456 ;
    END
  END dec_sample[49]
  PIN dec_sample[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.344 153.36 49.368 ;
    END
  END dec_sample[4]
  PIN dec_sample[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.72 153.36 54.744 ;
    END
  END dec_sample[50]
  PIN dec_sample[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.816 153.36 54.84 ;
    END
  END dec_sample[51]
  PIN dec_sample[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 54.912 153.36 54.936 ;
    END
  END dec_sample[52]
  PIN dec_sample[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 55.008 153.36 55.032 ;
    END
  END dec_sample[53]
  PIN dec_sample[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 55.104 153.36 55.128 ;
    END
  END dec_sample[54]
  PIN dec_sample[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 55.2 153.36 55.224 ;
    END
  END dec_sample[55]
  PIN dec_sample[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 55.296 153.36 55.32 ;
    END
  END dec_sample[56]
  PIN dec_sample[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 55.392 153.36 55.416 ;
    END
  END dec_sample[57]
  PIN dec_sample[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 55.488 153.36 55.512 ;
    END
  END dec_sample[58]
  PIN dec_sample[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 55.584 153.36 55.608 ;
    END
  END dec_sample[59]
  PIN dec_sample[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.44 153.36 49.464 ;
    END
  END dec_sample[5]
  PIN dec_sample[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.536 153.36 49.56 ;
    END
  END dec_sample[6]
  PIN dec_sample[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.632 153.36 49.656 ;
    END
  END dec_sample[7]
  PIN dec_sample[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.728 153.36 49.752 ;
    END
  END dec_sample[8]
  PIN dec_sample[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 49.824 153.36 49.848 ;
    END
  END dec_sample[9]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  153.276 48.672 153.36 48.696 ;
    END
  END dec_valid
  PIN eq_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.192 0.084 48.216 ;
    END
  END eq_sample[0]
  PIN eq_sample[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.152 0.084 49.176 ;
    END
  END eq_sample[10]
  PIN eq_sample[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.248 0.084 49.272 ;
    END
  END eq_sample[11]
  PIN eq_sample[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.344 0.084 49.368 ;
    END
  END eq_sample[12]
  PIN eq_sample[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.44 0.084 49.464 ;
    END
  END eq_sample[13]
  PIN eq_sample[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.536 0.084 49.56 ;
    END
  END eq_sample[14]
  PIN eq_sample[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.632 0.084 49.656 ;
    END
  END eq_sample[15]
  PIN eq_sample[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.728 0.084 49.752 ;
    END
  END eq_sample[16]
  PIN eq_sample[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.824 0.084 49.848 ;
    END
  END eq_sample[17]
  PIN eq_sample[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.92 0.084 49.944 ;
    END
  END eq_sample[18]
  PIN eq_sample[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.016 0.084 50.04 ;
    END
  END eq_sample[19]
  PIN eq_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.288 0.084 48.312 ;
    END
  END eq_sample[1]
  PIN eq_sample[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.112 0.084 50.136 ;
    END
  END eq_sample[20]
  PIN eq_sample[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.208 0.084 50.232 ;
    END
  END eq_sample[21]
  PIN eq_sample[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.304 0.084 50.328 ;
    END
  END eq_sample[22]
  PIN eq_sample[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.4 0.084 50.424 ;
    END
  END eq_sample[23]
  PIN eq_sample[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.496 0.084 50.52 ;
    END
  END eq_sample[24]
  PIN eq_sample[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.592 0.084 50.616 ;
    END
  END eq_sample[25]
  PIN eq_sample[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.688 0.084 50.712 ;
    END
  END eq_sample[26]
  PIN eq_sample[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.784 0.084 50.808 ;
    END
  END eq_sample[27]
  PIN eq_sample[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.88 0.084 50.904 ;
    END
  END eq_sample[28]
  PIN eq_sample[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END eq_sample[29]
  PIN eq_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.384 0.084 48.408 ;
    END
  END eq_sample[2]
  PIN eq_sample[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.072 0.084 51.096 ;
    END
  END eq_sample[30]
  PIN eq_sample[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END eq_sample[31]
  PIN eq_sample[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END eq_sample[32]
  PIN eq_sample[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.36 0.084 51.384 ;
    END
  END eq_sample[33]
  PIN eq_sample[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.456 0.084 51.48 ;
    END
  END eq_sample[34]
  PIN eq_sample[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.084 51.576 ;
    END
  END eq_sample[35]
  PIN eq_sample[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.084 51.672 ;
    END
  END eq_sample[36]
  PIN eq_sample[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.744 0.084 51.768 ;
    END
  END eq_sample[37]
  PIN eq_sample[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.084 51.864 ;
    END
  END eq_sample[38]
  PIN eq_sample[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.084 51.96 ;
    END
  END eq_sample[39]
  PIN eq_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.48 0.084 48.504 ;
    END
  END eq_sample[3]
  PIN eq_sample[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.032 0.084 52.056 ;
    END
  END eq_sample[40]
  PIN eq_sample[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END eq_sample[41]
  PIN eq_sample[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.224 0.084 52.248 ;
    END
  END eq_sample[42]
  PIN eq_sample[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.32 0.084 52.344 ;
    END
  END eq_sample[43]
  PIN eq_sample[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.084 52.44 ;
    END
  END eq_sample[44]
  PIN eq_sample[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.084 52.536 ;
    END
  END eq_sample[45]
  PIN eq_sample[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.084 52.632 ;
    END
  END eq_sample[46]
  PIN eq_sample[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END eq_sample[47]
  PIN eq_sample[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.8 0.084 52.824 ;
    END
  END eq_sample[48]
  PIN eq_sample[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.896 0.084 52.92 ;
    END
  END eq_sample[49]
  PIN eq_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.576 0.084 48.6 ;
    END
  END eq_sample[4]
  PIN eq_sample[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.992 0.084 53.016 ;
    END
  END eq_sample[50]
  PIN eq_sample[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.084 53.112 ;
    END
  END eq_sample[51]
  PIN eq_sample[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.184 0.084 53.208 ;
    END
  END eq_sample[52]
  PIN eq_sample[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.28 0.084 53.304 ;
    END
  END eq_sample[53]
  PIN eq_sample[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.376 0.084 53.4 ;
    END
  END eq_sample[54]
  PIN eq_sample[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.084 53.496 ;
    END
  END eq_sample[55]
  PIN eq_sample[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.568 0.084 53.592 ;
    END
  END eq_sample[56]
  PIN eq_sample[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.664 0.084 53.688 ;
    END
  END eq_sample[57]
  PIN eq_sample[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.084 53.784 ;
    END
  END eq_sample[58]
  PIN eq_sample[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END eq_sample[59]
  PIN eq_sample[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.672 0.084 48.696 ;
    END
  END eq_sample[5]
  PIN eq_sample[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.768 0.084 48.792 ;
    END
  END eq_sample[6]
  PIN eq_sample[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.864 0.084 48.888 ;
    END
  END eq_sample[7]
  PIN eq_sample[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.96 0.084 48.984 ;
    END
  END eq_sample[8]
  PIN eq_sample[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.056 0.084 49.08 ;
    END
  END eq_sample[9]
  PIN eq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.096 0.084 48.12 ;
    END
  END eq_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.624 102.516 78.648 102.6 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.92 102.516 73.944 102.6 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.016 102.516 74.04 102.6 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 102.516 74.136 102.6 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.208 102.516 74.232 102.6 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 102.516 74.328 102.6 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.4 102.516 74.424 102.6 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 102.516 74.52 102.6 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.592 102.516 74.616 102.6 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.824 102.516 73.848 102.6 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.592 102.516 86.616 102.6 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 102.516 86.712 102.6 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 102.516 86.808 102.6 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 102.516 86.904 102.6 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.976 102.516 87 102.6 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 102.516 87.096 102.6 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 102.516 87.192 102.6 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 102.516 87.288 102.6 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 102.516 86.52 102.6 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.528 102.516 78.552 102.6 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.384 0 72.408 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.032 0 4.056 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.128 0 4.152 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.224 0 4.248 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 0 4.344 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.416 0 4.44 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.608 0 4.632 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.184 0 149.208 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.28 0 149.304 0.084 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.632 0 85.656 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.016 0 86.04 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 0 86.328 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.592 0 86.616 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.88 0 86.904 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.976 0 87 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 0 87.192 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 0 87.096 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 0 87.288 0.084 ;
    END
  END scan_out[8]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  150.16 2.151 151.76 100.449 ;
        RECT  139.36 2.151 140.96 100.449 ;
        RECT  128.56 2.151 130.16 100.449 ;
        RECT  117.76 2.151 119.36 100.449 ;
        RECT  106.96 2.151 108.56 100.449 ;
        RECT  96.16 2.151 97.76 100.449 ;
        RECT  85.36 2.151 86.96 100.449 ;
        RECT  74.56 2.151 76.16 100.449 ;
        RECT  63.76 2.151 65.36 100.449 ;
        RECT  52.96 2.151 54.56 100.449 ;
        RECT  42.16 2.151 43.76 100.449 ;
        RECT  31.36 2.151 32.96 100.449 ;
        RECT  20.56 2.151 22.16 100.449 ;
        RECT  9.76 2.151 11.36 100.449 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  144.76 2.151 146.36 100.449 ;
        RECT  133.96 2.151 135.56 100.449 ;
        RECT  123.16 2.151 124.76 100.449 ;
        RECT  112.36 2.151 113.96 100.449 ;
        RECT  101.56 2.151 103.16 100.449 ;
        RECT  90.76 2.151 92.36 100.449 ;
        RECT  79.96 2.151 81.56 100.449 ;
        RECT  69.16 2.151 70.76 100.449 ;
        RECT  58.36 2.151 59.96 100.449 ;
        RECT  47.56 2.151 49.16 100.449 ;
        RECT  36.76 2.151 38.36 100.449 ;
        RECT  25.96 2.151 27.56 100.449 ;
        RECT  15.16 2.151 16.76 100.449 ;
        RECT  4.36 2.151 5.96 100.449 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 153.36 102.6 ;
    LAYER LVTP ;
     RECT  0 0 153.36 102.6 ;
    LAYER M1 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M2 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M3 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M4 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M5 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M6 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M7 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M8 ;
     RECT  0 0 153.36 102.6 ;
    LAYER M9 ;
     RECT  0 0 153.36 102.6 ;
  END
END dfe
END LIBRARY
