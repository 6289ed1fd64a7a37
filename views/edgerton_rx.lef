# Written by make views: write_abstract_lef -bloat_occupied_layers on the final database (scripts/views.tcl)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO edgerton_rx
  FOREIGN edgerton_rx 0 0 ;
  CLASS BLOCK ;
  SIZE 2605 BY 2605 ;
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2077 140 2147 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1322 70 1392 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  930 2465 1000 2535 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2465 1938 2535 2008 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2192 140 2262 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1431 70 1501 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1188 2465 1258 2535 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2465 2146 2535 2216 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2285 361 2323.5 389 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  435 2285 463 2323.5 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1468 2285 1496 2323.5 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1016 281.5 1044 320 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  281.5 364 320 392 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2285 472 2305 500 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  693 2285 721 2305 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1726 2285 1754 2305 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1125 300 1153 320 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  300 479 320 507 ;
    END
  END VSS
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1268 140 1338 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 574 140 644 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1845 140 1915 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1961 140 2031 ;
    END
  END adc_data[11]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 690 140 760 ;
    END
  END adc_data[1]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 805 140 875 ;
    END
  END adc_data[2]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 921 140 991 ;
    END
  END adc_data[3]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1036 140 1106 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1152 140 1222 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1383 140 1453 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1499 140 1569 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1614 140 1684 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1730 140 1800 ;
    END
  END adc_data[9]
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1650 70 1720 140 ;
    END
  END bist_done
  PIN bist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1759 70 1829 140 ;
    END
  END bist_fail
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1540 70 1610 140 ;
    END
  END bist_start
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1213 70 1283 140 ;
    END
  END clk_core
  PIN host_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2195 70 2265 140 ;
    END
  END host_clk
  PIN host_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1447 2535 1517 ;
    END
  END host_rx_data[0]
  PIN host_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1557 2535 1627 ;
    END
  END host_rx_data[1]
  PIN host_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1668 2535 1738 ;
    END
  END host_rx_data[2]
  PIN host_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1778 2535 1848 ;
    END
  END host_rx_data[3]
  PIN host_rx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1225 2535 1295 ;
    END
  END host_rx_ready
  PIN host_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1336 2535 1406 ;
    END
  END host_rx_valid
  PIN host_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 783 2535 853 ;
    END
  END host_tx_data[0]
  PIN host_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 893 2535 963 ;
    END
  END host_tx_data[1]
  PIN host_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1004 2535 1074 ;
    END
  END host_tx_data[2]
  PIN host_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 1115 2535 1185 ;
    END
  END host_tx_data[3]
  PIN host_tx_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 562 2535 632 ;
    END
  END host_tx_ready
  PIN host_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2465 672 2535 742 ;
    END
  END host_tx_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  340 70 410 140 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  558 70 628 140 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  667 70 737 140 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  776 70 846 140 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  885 70 955 140 ;
    END
  END scan_in[2]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1868 70 1938 140 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1977 70 2047 140 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2086 70 2156 140 ;
    END
  END scan_out[2]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  449 70 519 140 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT  70 70 2535 2535 ;
    LAYER Metal2 ;
     RECT  70 70 2535 2535 ;
    LAYER Metal3 ;
     RECT  70 70 2535 2535 ;
    LAYER Metal4 ;
     RECT  70 70 2535 2535 ;
    LAYER Metal5 ;
     RECT  70 70 2535 2535 ;
    LAYER TopMetal1 ;
     RECT  70 70 2535 2535 ;
    LAYER TopMetal2 ;
     RECT  70 70 2535 2535 ;
  END
END edgerton_rx
END LIBRARY
