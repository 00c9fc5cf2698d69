# Test library for check_floorplan: sizes are made up, names as the flow's
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
  SITE coresite ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TAP

MACRO BUF
  CLASS CORE ;
  SIZE 0.540 BY 0.270 ;
  SITE coresite ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUF

MACRO AND2
  CLASS CORE ;
  SIZE 0.540 BY 0.270 ;
  SITE coresite ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2

MACRO FF
  CLASS CORE ;
  SIZE 1.026 BY 0.270 ;
  SITE coresite ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END FF

MACRO SCANFF
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  SITE coresite ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SCANFF

MACRO l2c_bank
  CLASS BLOCK ;
  SIZE 215.028 BY 167.130 ;
END l2c_bank

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64

MACRO fakeregfile_32x46
  CLASS BLOCK ;
  SIZE 6.080 BY 16.800 ;
END fakeregfile_32x46

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.000 BY 40.000 ;
END fakeram_256x128

MACRO fakeram7_256x32
  CLASS BLOCK ;
  SIZE 8.000 BY 40.000 ;
END fakeram7_256x32

MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 36.000 BY 28.500 ;
END fakeram7_64x256

END LIBRARY
