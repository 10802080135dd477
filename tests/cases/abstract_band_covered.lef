# test input for scripts/check_abstract.py, cut down from the routed tile's abstract to four pins:
# M6 is obstructed over the whole tile and VDD has an M6 strap in the band, so the check must fail twice
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pts_tile
  FOREIGN pts_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 101.034 BY 67.5 ;
  PIN bc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.256 0 50.28 0.084 ;
    END
  END bc_valid
  PIN psum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 0 51.48 0.084 ;
    END
  END psum_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 39.633 99.954 39.921 ;
        RECT  1.08 61.233 99.954 61.521 ;
        RECT  1.08 55.833 99.954 56.121 ;
        RECT  1.08 50.433 99.954 50.721 ;
        RECT  1.08 18.033 99.954 18.321 ;
        RECT  1.08 12.633 99.954 12.921 ;
        RECT  1.08 7.233 99.954 7.521 ;
        RECT  1.08 1.833 99.954 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 66.249 99.954 66.537 ;
        RECT  1.08 60.849 99.954 61.137 ;
        RECT  1.08 55.449 99.954 55.737 ;
        RECT  1.08 50.049 99.954 50.337 ;
        RECT  1.08 17.649 99.954 17.937 ;
        RECT  1.08 12.249 99.954 12.537 ;
        RECT  1.08 6.849 99.954 7.137 ;
        RECT  1.08 1.449 99.954 1.737 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 101.034 67.5 ;
    LAYER LVTP ;
     RECT  0 0 101.034 67.5 ;
    LAYER RVTN ;
     RECT  0 0 101.034 67.5 ;
    LAYER RVTP ;
     RECT  0 0 101.034 67.5 ;
    LAYER SLVTN ;
     RECT  0 0 101.034 67.5 ;
    LAYER SLVTP ;
     RECT  0 0 101.034 67.5 ;
    LAYER M1 ;
     RECT  0 0 101.034 67.5 ;
    LAYER M2 ;
     RECT  0 0 101.034 67.5 ;
    LAYER M3 ;
     RECT  0 0 101.034 67.5 ;
    LAYER M4 ;
     RECT  0 0 101.034 67.5 ;
    LAYER M5 ;
     RECT  0 0 101.034 67.5 ;
    LAYER M6 ;
     RECT  0 0 101.034 67.5 ;
  END
END pts_tile
END LIBRARY
