# flow_tiny with d on the east edge, q on met5 and u_reg1 in the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23000 8160 ) ;
ROW row0 unithd 0 2720 N DO 50 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - u_reg0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 920 2720 ) N ;
    - u_inv sky130_fd_sc_hd__inv_1 + PLACED ( 9200 2720 ) N ;
    - u_reg1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 14720 2720 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 2990 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( 0 -300 ) ( 1000 300 ) + PLACED ( 23000 6000 ) W ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met5 ( 0 -800 ) ( 1600 800 ) + PLACED ( 23000 4080 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER met1 ( 0 -240 ) ( 1000 240 ) + FIXED ( 0 5440 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + LAYER met1 ( 0 -240 ) ( 1000 240 ) + FIXED ( 0 2720 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VPWR ) ( * VPB ) ( PIN VDD )
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 5440 ) ( 23000 5440 )
      + USE POWER ;
    - VSS ( * VGND ) ( * VNB ) ( PIN VSS )
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 23000 2720 )
      + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_reg0 CLK ) ( u_reg1 CLK ) ;
    - d ( PIN d ) ( u_reg0 D ) ;
    - stage ( u_reg0 Q ) ( u_inv A ) ;
    - inverted ( u_inv Y ) ( u_reg1 D ) ;
    - q ( u_reg1 Q ) ( PIN q ) ;
END NETS
END DESIGN
