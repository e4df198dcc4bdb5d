VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 22.000 BY 18.000 ;
  SYMMETRY X Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 2.796 17.952 2.892 17.976 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.756 17.952 3.852 17.976 ;
    END
  END EN
  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.716 17.952 4.812 17.976 ;
    END
  END TRIM[0]
  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.676 17.952 5.772 17.976 ;
    END
  END TRIM[1]
  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.636 17.952 6.732 17.976 ;
    END
  END TRIM[2]
  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.596 17.952 7.692 17.976 ;
    END
  END TRIM[3]
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.556 17.952 8.652 17.976 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.516 17.952 9.612 17.976 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.476 17.952 10.572 17.976 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.436 17.952 11.532 17.976 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.396 17.952 12.492 17.976 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.356 17.952 13.452 17.976 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.316 17.952 14.412 17.976 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.276 17.952 15.372 17.976 ;
    END
  END CODE[7]
  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 16.236 17.952 16.332 17.976 ;
    END
  END CODE[8]
  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.196 17.952 17.292 17.976 ;
    END
  END CODE[9]
  PIN CODE[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 18.156 17.952 18.252 17.976 ;
    END
  END CODE[10]
  PIN CODE[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.116 17.952 19.212 17.976 ;
    END
  END CODE[11]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
        RECT 0.480 16.992 21.520 17.496 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
        RECT 0.480 16.224 21.520 16.728 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 22.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 22.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 22.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 22.000 17.904 ;
      RECT 0.000 17.904 2.748 18.000 ;
      RECT 2.940 17.904 3.708 18.000 ;
      RECT 3.900 17.904 4.668 18.000 ;
      RECT 4.860 17.904 5.628 18.000 ;
      RECT 5.820 17.904 6.588 18.000 ;
      RECT 6.780 17.904 7.548 18.000 ;
      RECT 7.740 17.904 8.508 18.000 ;
      RECT 8.700 17.904 9.468 18.000 ;
      RECT 9.660 17.904 10.428 18.000 ;
      RECT 10.620 17.904 11.388 18.000 ;
      RECT 11.580 17.904 12.348 18.000 ;
      RECT 12.540 17.904 13.308 18.000 ;
      RECT 13.500 17.904 14.268 18.000 ;
      RECT 14.460 17.904 15.228 18.000 ;
      RECT 15.420 17.904 16.188 18.000 ;
      RECT 16.380 17.904 17.148 18.000 ;
      RECT 17.340 17.904 18.108 18.000 ;
      RECT 18.300 17.904 19.068 18.000 ;
      RECT 19.260 17.904 22.000 18.000 ;
  END
END thermal_sensor

END LIBRARY
