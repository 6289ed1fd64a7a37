VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - _000002_ sg13g2_nand2_2 + PLACED ( 0 0 ) N ;
    - _000003_ sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u_core.u_unit.state\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_unit.hold$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_core.u_unit.hold$_DFF_P__1 sg13g2_tiehi + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - load_slew1 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - rebuffer2 sg13g2_magic_2 + PLACED ( 0 0 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - ANTENNA_4 sg13g2_antennanp + PLACED ( 0 0 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
