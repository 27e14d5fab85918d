# Five pads of the chepstow ring, each with its bond pad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chepstow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3160000 3165000 ) ;
COMPONENTS 10 ;
    - IO_BOND_u_pad_core_clk bondpad_70x77 + FIXED ( 70000 2743000 ) FW ;
    - IO_BOND_u_pad_rst_n bondpad_70x77 + FIXED ( 70000 2624000 ) FW ;
    - IO_BOND_u_pad_spi_cs_n bondpad_70x77 + FIXED ( 490000 70000 ) N ;
    - IO_BOND_u_pad_sram_clk bondpad_70x77 + FIXED ( 3013000 2751000 ) W ;
    - IO_BOND_u_pad_vdd_west bondpad_70x77 + FIXED ( 70000 1548000 ) FW ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 147000 2738000 ) FW ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 147000 2619000 ) FW ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 485000 147000 ) N ;
    - u_pad_sram_clk sg13g2_IOPadOut16mA + FIXED ( 2833000 2746000 ) W ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 147000 1543000 ) FW ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -38500 -35000 ) ( 38500 35000 )
        + FIXED ( 108500 1583000 ) N ;
    - core_clk + NET core_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -38500 -35000 ) ( 38500 35000 )
        + FIXED ( 108500 2778000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -38500 -35000 ) ( 38500 35000 )
        + FIXED ( 108500 2659000 ) N ;
    - spi_cs_n + NET spi_cs_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -38500 ) ( 35000 38500 )
        + FIXED ( 525000 108500 ) N ;
    - sram_clk + NET sram_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -38500 -35000 ) ( 38500 35000 )
        + FIXED ( 3051500 2786000 ) N ;
END PINS
END DESIGN
