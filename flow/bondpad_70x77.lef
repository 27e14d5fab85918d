# Bond pad with its exit metal, the project's own abstract
# A 70 um square pad opening on TopMetal2 (the kit's bondpad cell,
# drawn by flow/gds.py) and 7 um of TopMetal2 beyond its top edge, where
# the pad meets its I/O cell's pad pin: the kit recommends 7 um of exit
# metal from a pad opening (Pad.fR). Floating plates on Metal2 to
# TopMetal1 stand 2 um inside the opening. The height is bondpad_size
# plus bondpad_exit in flow/settings.tcl, which flow/pads.tcl checks.
VERSION 5.8 ;

MACRO bondpad_70x77
  CLASS COVER ;
  ORIGIN 0 0 ;
  FOREIGN bondpad_70x77 0 0 ;
  SIZE 70.0 BY 77.0 ;
  SYMMETRY X Y R90 ;
  PIN pad
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 0 70.0 77.0 ;
    END
  END pad

  OBS
    LAYER Metal2 ;
      RECT 2.0 2.0 68.0 68.0 ;
    LAYER Metal3 ;
      RECT 2.0 2.0 68.0 68.0 ;
    LAYER Metal4 ;
      RECT 2.0 2.0 68.0 68.0 ;
    LAYER Metal5 ;
      RECT 2.0 2.0 68.0 68.0 ;
    LAYER TopMetal1 ;
      RECT 2.0 2.0 68.0 68.0 ;
    LAYER TopMetal2 ;
      RECT 0 0 70.0 77.0 ;
  END
END bondpad_70x77

END LIBRARY
