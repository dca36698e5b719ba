# Dual ADC abstract
#
# Specified figures carried here:
#   outline of 420 x 360 um
#   clk, the eight control inputs (en, strobe, cal, gain[1:0], trim[2:0]), dout0[11:0],
#   dout1[11:0] and drdy on the north edge
#   analog inputs ain0 and ain1 on the south edge
#   the 1.8 V analog supply VDDA on met5 straps of its own from the south edge, VSS on met5
#   obstruction of met1 to met4 over the whole outline, none on met5
# Timing and the 12 mW on VDDA are not in this view.
# Every input, the analog ones too, carries an antenna gate area of 0.06 um2, since the gates
# behind the pins are not in this view; the top's antenna repair then protects the nets into them.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dual_adc12
  CLASS BLOCK ;
  FOREIGN dual_adc12 0 0 ;
  ORIGIN 0 0 ;
  SIZE 420 BY 360 ;
  SYMMETRY X Y ;

  # Place the origin on a multiple of 0.46 um in x, so that the met2 pins lie on their tracks.

  # Digital pins on the north edge
  PIN dout0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 164.31 358.8 164.59 360 ;
    END
  END dout0[0]
  PIN dout0[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 167.07 358.8 167.35 360 ;
    END
  END dout0[1]
  PIN dout0[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 169.83 358.8 170.11 360 ;
    END
  END dout0[2]
  PIN dout0[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 172.59 358.8 172.87 360 ;
    END
  END dout0[3]
  PIN dout0[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 175.35 358.8 175.63 360 ;
    END
  END dout0[4]
  PIN dout0[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 178.11 358.8 178.39 360 ;
    END
  END dout0[5]
  PIN dout0[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 180.87 358.8 181.15 360 ;
    END
  END dout0[6]
  PIN dout0[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 183.63 358.8 183.91 360 ;
    END
  END dout0[7]
  PIN dout0[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 186.39 358.8 186.67 360 ;
    END
  END dout0[8]
  PIN dout0[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 189.15 358.8 189.43 360 ;
    END
  END dout0[9]
  PIN dout0[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 191.91 358.8 192.19 360 ;
    END
  END dout0[10]
  PIN dout0[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 194.67 358.8 194.95 360 ;
    END
  END dout0[11]
  PIN drdy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 197.43 358.8 197.71 360 ;
    END
  END drdy
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 200.19 358.8 200.47 360 ;
    END
  END en
  PIN strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 202.95 358.8 203.23 360 ;
    END
  END strobe
  PIN cal
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 205.71 358.8 205.99 360 ;
    END
  END cal
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 208.47 358.8 208.75 360 ;
    END
  END clk
  PIN gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 211.23 358.8 211.51 360 ;
    END
  END gain[0]
  PIN gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 213.99 358.8 214.27 360 ;
    END
  END gain[1]
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 216.75 358.8 217.03 360 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 219.51 358.8 219.79 360 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 222.27 358.8 222.55 360 ;
    END
  END trim[2]
  PIN dout1[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 225.03 358.8 225.31 360 ;
    END
  END dout1[0]
  PIN dout1[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 227.79 358.8 228.07 360 ;
    END
  END dout1[1]
  PIN dout1[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 230.55 358.8 230.83 360 ;
    END
  END dout1[2]
  PIN dout1[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 233.31 358.8 233.59 360 ;
    END
  END dout1[3]
  PIN dout1[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 236.07 358.8 236.35 360 ;
    END
  END dout1[4]
  PIN dout1[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 238.83 358.8 239.11 360 ;
    END
  END dout1[5]
  PIN dout1[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 241.59 358.8 241.87 360 ;
    END
  END dout1[6]
  PIN dout1[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 244.35 358.8 244.63 360 ;
    END
  END dout1[7]
  PIN dout1[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 247.11 358.8 247.39 360 ;
    END
  END dout1[8]
  PIN dout1[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 249.87 358.8 250.15 360 ;
    END
  END dout1[9]
  PIN dout1[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 252.63 358.8 252.91 360 ;
    END
  END dout1[10]
  PIN dout1[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 255.39 358.8 255.67 360 ;
    END
  END dout1[11]

  # Analog inputs on the south edge
  PIN ain0
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 190.07 0 190.35 1.2 ;
    END
  END ain0
  PIN ain1
    DIRECTION INPUT ;
    USE ANALOG ;
    ANTENNAGATEAREA 0.06 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT 229.63 0 229.91 1.2 ;
    END
  END ain1

  # Analog supply straps from the south edge
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 100 0 110 120 ;
        RECT 310 0 320 120 ;
        RECT 100 108 320 120 ;
    END
  END VDDA

  # Ground straps across the full width
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 0 160 420 170 ;
        RECT 0 240 420 250 ;
        RECT 0 320 420 330 ;
    END
  END VSS

  # Block met1 to met4, clear of pins on their own layer
  OBS
    LAYER met1 ;
      RECT 0 0 420 360 ;
    LAYER met2 ;
      RECT 0 1.8 420 358.2 ;
      RECT 0 358.2 163.81 360 ;
      RECT 165.09 358.2 166.57 360 ;
      RECT 167.85 358.2 169.33 360 ;
      RECT 170.61 358.2 172.09 360 ;
      RECT 173.37 358.2 174.85 360 ;
      RECT 176.13 358.2 177.61 360 ;
      RECT 178.89 358.2 180.37 360 ;
      RECT 181.65 358.2 183.13 360 ;
      RECT 184.41 358.2 185.89 360 ;
      RECT 187.17 358.2 188.65 360 ;
      RECT 189.93 358.2 191.41 360 ;
      RECT 192.69 358.2 194.17 360 ;
      RECT 195.45 358.2 196.93 360 ;
      RECT 198.21 358.2 199.69 360 ;
      RECT 200.97 358.2 202.45 360 ;
      RECT 203.73 358.2 205.21 360 ;
      RECT 206.49 358.2 207.97 360 ;
      RECT 209.25 358.2 210.73 360 ;
      RECT 212.01 358.2 213.49 360 ;
      RECT 214.77 358.2 216.25 360 ;
      RECT 217.53 358.2 219.01 360 ;
      RECT 220.29 358.2 221.77 360 ;
      RECT 223.05 358.2 224.53 360 ;
      RECT 225.81 358.2 227.29 360 ;
      RECT 228.57 358.2 230.05 360 ;
      RECT 231.33 358.2 232.81 360 ;
      RECT 234.09 358.2 235.57 360 ;
      RECT 236.85 358.2 238.33 360 ;
      RECT 239.61 358.2 241.09 360 ;
      RECT 242.37 358.2 243.85 360 ;
      RECT 245.13 358.2 246.61 360 ;
      RECT 247.89 358.2 249.37 360 ;
      RECT 250.65 358.2 252.13 360 ;
      RECT 253.41 358.2 254.89 360 ;
      RECT 256.17 358.2 420 360 ;
      RECT 0 0 189.57 1.8 ;
      RECT 190.85 0 229.13 1.8 ;
      RECT 230.41 0 420 1.8 ;
    LAYER met3 ;
      RECT 0 1.8 420 358.2 ;
      RECT 0 358.2 163.81 360 ;
      RECT 165.09 358.2 166.57 360 ;
      RECT 167.85 358.2 169.33 360 ;
      RECT 170.61 358.2 172.09 360 ;
      RECT 173.37 358.2 174.85 360 ;
      RECT 176.13 358.2 177.61 360 ;
      RECT 178.89 358.2 180.37 360 ;
      RECT 181.65 358.2 183.13 360 ;
      RECT 184.41 358.2 185.89 360 ;
      RECT 187.17 358.2 188.65 360 ;
      RECT 189.93 358.2 191.41 360 ;
      RECT 192.69 358.2 194.17 360 ;
      RECT 195.45 358.2 196.93 360 ;
      RECT 198.21 358.2 199.69 360 ;
      RECT 200.97 358.2 202.45 360 ;
      RECT 203.73 358.2 205.21 360 ;
      RECT 206.49 358.2 207.97 360 ;
      RECT 209.25 358.2 210.73 360 ;
      RECT 212.01 358.2 213.49 360 ;
      RECT 214.77 358.2 216.25 360 ;
      RECT 217.53 358.2 219.01 360 ;
      RECT 220.29 358.2 221.77 360 ;
      RECT 223.05 358.2 224.53 360 ;
      RECT 225.81 358.2 227.29 360 ;
      RECT 228.57 358.2 230.05 360 ;
      RECT 231.33 358.2 232.81 360 ;
      RECT 234.09 358.2 235.57 360 ;
      RECT 236.85 358.2 238.33 360 ;
      RECT 239.61 358.2 241.09 360 ;
      RECT 242.37 358.2 243.85 360 ;
      RECT 245.13 358.2 246.61 360 ;
      RECT 247.89 358.2 249.37 360 ;
      RECT 250.65 358.2 252.13 360 ;
      RECT 253.41 358.2 254.89 360 ;
      RECT 256.17 358.2 420 360 ;
      RECT 0 0 189.57 1.8 ;
      RECT 190.85 0 229.13 1.8 ;
      RECT 230.41 0 420 1.8 ;
    LAYER met4 ;
      RECT 0 0 420 360 ;
  END
END dual_adc12

END LIBRARY
