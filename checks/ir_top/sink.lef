# ============================================================================
# sink.lef
# Current sinks on the slice pins for the top's drop
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO IR_SINK_VDD
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 0.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.05 0.05 0.15 0.15 ;
    END
  END VDD
END IR_SINK_VDD

MACRO IR_SINK_VSS
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.2 BY 0.2 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 0.05 0.05 0.15 0.15 ;
    END
  END VSS
END IR_SINK_VSS

END LIBRARY
