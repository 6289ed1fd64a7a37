VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - core_root sg13g2_buf_4 + PLACED ( 20160 18900 ) N ;
    - core_first sg13g2_dfrbpq_1 + PLACED ( 40320 18900 ) N ;
    - core_second sg13g2_dfrbpq_1 + PLACED ( 60480 18900 ) N ;
    - adc_first sg13g2_dfrbpq_1 + PLACED ( 40320 37800 ) N ;
    - host_first sg13g2_dfrbpq_1 + PLACED ( 40320 56700 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 0 18900 ) N ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 0 37800 ) N ;
    - host_clk + NET host_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 0 56700 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 0 75600 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 0 94500 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 100000 18900 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( core_root A ) + USE CLOCK ;
    - core_tree ( core_root X ) ( core_first CLK ) ( core_second CLK ) + USE CLOCK ;
    - adc_clk ( PIN adc_clk ) ( adc_first CLK ) + USE CLOCK ;
    - host_clk ( PIN host_clk ) ( host_first CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( core_first RESET_B ) ( core_second RESET_B ) ( adc_first RESET_B ) ( host_first RESET_B ) ;
    - data_in ( PIN data_in ) ( core_first D ) ( adc_first D ) ( host_first D ) ;
    - core_pipe ( core_first Q ) ( core_second D ) ;
    - data_out ( PIN data_out ) ( core_second Q ) ;
END NETS
END DESIGN
