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
  SIZE 2681 BY 2681 ;
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2146 140 2216 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1362 70 1432 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  956 2541 1026 2611 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2541 2002 2611 2072 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 2266 140 2336 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1476 70 1546 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1224 2541 1294 2611 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2541 2218 2611 2288 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2361 363 2399.5 391 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  440 2361 468 2399.5 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1513 2361 1541 2399.5 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1043 281.5 1071 320 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  281.5 366 320 394 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2361 478 2381 506 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  708 2361 736 2381 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1781 2361 1809 2381 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1156 300 1184 320 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  300 486 320 514 ;
    END
  END VSS
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1306 140 1376 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 585 140 655 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1906 140 1976 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 2026 140 2096 ;
    END
  END adc_data[11]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 705 140 775 ;
    END
  END adc_data[1]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 825 140 895 ;
    END
  END adc_data[2]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 945 140 1015 ;
    END
  END adc_data[3]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1065 140 1135 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1185 140 1255 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1426 140 1496 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1546 140 1616 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1666 140 1736 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  70 1786 140 1856 ;
    END
  END adc_data[9]
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1702 70 1772 140 ;
    END
  END bist_done
  PIN bist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1816 70 1886 140 ;
    END
  END bist_fail
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1589 70 1659 140 ;
    END
  END bist_start
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1249 70 1319 140 ;
    END
  END clk_core
  PIN host_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2269 70 2339 140 ;
    END
  END host_clk
  PIN host_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1492 2611 1562 ;
    END
  END host_rx_data[0]
  PIN host_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1607 2611 1677 ;
    END
  END host_rx_data[1]
  PIN host_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1722 2611 1792 ;
    END
  END host_rx_data[2]
  PIN host_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1837 2611 1907 ;
    END
  END host_rx_data[3]
  PIN host_rx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1262 2611 1332 ;
    END
  END host_rx_ready
  PIN host_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1377 2611 1447 ;
    END
  END host_rx_valid
  PIN host_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 802 2611 872 ;
    END
  END host_tx_data[0]
  PIN host_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 917 2611 987 ;
    END
  END host_tx_data[1]
  PIN host_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1032 2611 1102 ;
    END
  END host_tx_data[2]
  PIN host_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 1147 2611 1217 ;
    END
  END host_tx_data[3]
  PIN host_tx_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 572 2611 642 ;
    END
  END host_tx_ready
  PIN host_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2541 687 2611 757 ;
    END
  END host_tx_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  342 70 412 140 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  568 70 638 140 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  682 70 752 140 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  795 70 865 140 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  909 70 979 140 ;
    END
  END scan_in[2]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  1929 70 1999 140 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2043 70 2113 140 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  2156 70 2226 140 ;
    END
  END scan_out[2]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  455 70 525 140 ;
    END
  END test_mode
  OBS
    LAYER Metal1 ;
     RECT  70 70 2611 2611 ;
    LAYER Metal2 ;
     RECT  70 70 2611 2611 ;
    LAYER Metal3 ;
     RECT  70 70 2611 2611 ;
    LAYER Metal4 ;
     RECT  70 70 2611 2611 ;
    LAYER Metal5 ;
     RECT  70 70 2611 2611 ;
    LAYER TopMetal1 ;
     RECT  70 70 2611 2611 ;
    LAYER TopMetal2 ;
     RECT  70 70 2611 2611 ;
  END
END edgerton_rx
END LIBRARY
