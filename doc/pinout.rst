Pinout
======

Edgerton-RX has 57 pads on a 2,681 um die: 17 on the west side, 18 on the south, 16 on
the east and 6 on the north. 39 of them carry signals and 18 are supply pads. Pads are
numbered counter-clockwise from the north end of the west side, so pad 1 is the
northernmost pad of the west side and the last pad sits at the west end of the north
side. The order column counts along each side from south to north on the west and east
sides and from west to east on the south and north sides. Coordinates are the centres of
the bond pads in um, with the origin at the south-west corner of the die.

The process monitor keeps the northeast corner of the core, and its own pads go on the
stretches of the ring beside it: the north side east of x = 1,927.8 um and the east side
north of y = 1,929.3 um. No core supply pad sits in these stretches. The only pads there
(``IOVDD`` and ``IOVSS`` on the east side) are marked in the note column.

This page and ``doc/pinout.csv`` are generated from
``build/layout/results/ihp-sg13g2/edgerton_rx/base/6_final.def`` by ``make pinout``, and
the function texts come from ``doc/pin_functions.csv``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 6 9 9 20 16 7 45 14

   * - Pad
     - Side
     - Order
     - x (um)
     - y (um)
     - Cell
     - Net
     - Dir
     - Function
     - Note
   * - 1
     - west
     - 17
     - 105.0
     - 2,301.0
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O ground
     - supply
   * - 2
     - west
     - 16
     - 105.0
     - 2,181.0
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O supply (3.3 V)
     - supply
   * - 3
     - west
     - 15
     - 105.0
     - 2,061.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[11]``
     - in
     - ADC sample bit 11, two's complement
     - 
   * - 4
     - west
     - 14
     - 105.0
     - 1,941.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[10]``
     - in
     - ADC sample bit 10, two's complement
     - 
   * - 5
     - west
     - 13
     - 105.0
     - 1,821.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[9]``
     - in
     - ADC sample bit 9, two's complement
     - 
   * - 6
     - west
     - 12
     - 105.0
     - 1,701.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[8]``
     - in
     - ADC sample bit 8, two's complement
     - 
   * - 7
     - west
     - 11
     - 105.0
     - 1,581.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[7]``
     - in
     - ADC sample bit 7, two's complement
     - 
   * - 8
     - west
     - 10
     - 105.0
     - 1,461.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[6]``
     - in
     - ADC sample bit 6, two's complement
     - 
   * - 9
     - west
     - 9
     - 105.0
     - 1,341.0
     - ``sg13g2_IOPadIn``
     - ``adc_clk``
     - in
     - ADC clock forwarded with the data (16 MHz), I on the rising and Q on the falling edge
     - 
   * - 10
     - west
     - 8
     - 105.0
     - 1,220.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[5]``
     - in
     - ADC sample bit 5, two's complement
     - 
   * - 11
     - west
     - 7
     - 105.0
     - 1,100.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[4]``
     - in
     - ADC sample bit 4, two's complement
     - 
   * - 12
     - west
     - 6
     - 105.0
     - 980.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[3]``
     - in
     - ADC sample bit 3, two's complement
     - 
   * - 13
     - west
     - 5
     - 105.0
     - 860.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[2]``
     - in
     - ADC sample bit 2, two's complement
     - 
   * - 14
     - west
     - 4
     - 105.0
     - 740.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[1]``
     - in
     - ADC sample bit 1, two's complement
     - 
   * - 15
     - west
     - 3
     - 105.0
     - 620.0
     - ``sg13g2_IOPadIn``
     - ``adc_data[0]``
     - in
     - ADC sample bit 0, two's complement
     - 
   * - 16
     - west
     - 2
     - 105.0
     - 500.0
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core ground
     - supply
   * - 17
     - west
     - 1
     - 105.0
     - 380.0
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core supply (1.2 V)
     - supply
   * - 18
     - south
     - 1
     - 377.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - in
     - reset, active low, asserts asynchronously
     - 
   * - 19
     - south
     - 2
     - 490.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - in
     - test mode (1 only in scan shift)
     - 
   * - 20
     - south
     - 3
     - 603.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - in
     - scan enable (1 only in scan shift)
     - 
   * - 21
     - south
     - 4
     - 717.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``scan_in[0]``
     - in
     - scan chain 0 input
     - 
   * - 22
     - south
     - 5
     - 830.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``scan_in[1]``
     - in
     - scan chain 1 input
     - 
   * - 23
     - south
     - 6
     - 944.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``scan_in[2]``
     - in
     - scan chain 2 input
     - 
   * - 24
     - south
     - 7
     - 1,057.0
     - 105.0
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core supply (1.2 V)
     - supply
   * - 25
     - south
     - 8
     - 1,170.0
     - 105.0
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core ground
     - supply
   * - 26
     - south
     - 9
     - 1,284.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``clk_core``
     - in
     - core clock (136 MHz)
     - 
   * - 27
     - south
     - 10
     - 1,397.0
     - 105.0
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O supply (3.3 V)
     - supply
   * - 28
     - south
     - 11
     - 1,511.0
     - 105.0
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O ground
     - supply
   * - 29
     - south
     - 12
     - 1,624.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``bist_start``
     - in
     - memory BIST start on a rising edge
     - 
   * - 30
     - south
     - 13
     - 1,737.0
     - 105.0
     - ``sg13g2_IOPadOut16mA``
     - ``bist_done``
     - out
     - memory BIST finished
     - 
   * - 31
     - south
     - 14
     - 1,851.0
     - 105.0
     - ``sg13g2_IOPadOut16mA``
     - ``bist_fail``
     - out
     - memory BIST found a fault
     - 
   * - 32
     - south
     - 15
     - 1,964.0
     - 105.0
     - ``sg13g2_IOPadOut4mA``
     - ``scan_out[0]``
     - out
     - scan chain 0 output, 0 while test_mode is 0
     - 
   * - 33
     - south
     - 16
     - 2,078.0
     - 105.0
     - ``sg13g2_IOPadOut4mA``
     - ``scan_out[1]``
     - out
     - scan chain 1 output, 0 while test_mode is 0
     - 
   * - 34
     - south
     - 17
     - 2,191.0
     - 105.0
     - ``sg13g2_IOPadOut4mA``
     - ``scan_out[2]``
     - out
     - scan chain 2 output, 0 while test_mode is 0
     - 
   * - 35
     - south
     - 18
     - 2,304.0
     - 105.0
     - ``sg13g2_IOPadIn``
     - ``host_clk``
     - in
     - host link clock (50 MHz)
     - 
   * - 36
     - east
     - 1
     - 2,576.0
     - 377.0
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core supply (1.2 V)
     - supply
   * - 37
     - east
     - 2
     - 2,576.0
     - 492.0
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core ground
     - supply
   * - 38
     - east
     - 3
     - 2,576.0
     - 607.0
     - ``sg13g2_IOPadIn``
     - ``host_tx_ready``
     - in
     - host ready for a chip nibble
     - 
   * - 39
     - east
     - 4
     - 2,576.0
     - 722.0
     - ``sg13g2_IOPadOut16mA``
     - ``host_tx_valid``
     - out
     - chip to host nibble valid
     - 
   * - 40
     - east
     - 5
     - 2,576.0
     - 837.0
     - ``sg13g2_IOPadOut16mA``
     - ``host_tx_data[0]``
     - out
     - chip to host nibble bit 0
     - 
   * - 41
     - east
     - 6
     - 2,576.0
     - 952.0
     - ``sg13g2_IOPadOut16mA``
     - ``host_tx_data[1]``
     - out
     - chip to host nibble bit 1
     - 
   * - 42
     - east
     - 7
     - 2,576.0
     - 1,067.0
     - ``sg13g2_IOPadOut16mA``
     - ``host_tx_data[2]``
     - out
     - chip to host nibble bit 2
     - 
   * - 43
     - east
     - 8
     - 2,576.0
     - 1,182.0
     - ``sg13g2_IOPadOut16mA``
     - ``host_tx_data[3]``
     - out
     - chip to host nibble bit 3
     - 
   * - 44
     - east
     - 9
     - 2,576.0
     - 1,297.0
     - ``sg13g2_IOPadOut16mA``
     - ``host_rx_ready``
     - out
     - chip ready for a host nibble
     - 
   * - 45
     - east
     - 10
     - 2,576.0
     - 1,412.0
     - ``sg13g2_IOPadIn``
     - ``host_rx_valid``
     - in
     - host to chip nibble valid
     - 
   * - 46
     - east
     - 11
     - 2,576.0
     - 1,527.0
     - ``sg13g2_IOPadIn``
     - ``host_rx_data[0]``
     - in
     - host to chip nibble bit 0
     - 
   * - 47
     - east
     - 12
     - 2,576.0
     - 1,642.0
     - ``sg13g2_IOPadIn``
     - ``host_rx_data[1]``
     - in
     - host to chip nibble bit 1
     - 
   * - 48
     - east
     - 13
     - 2,576.0
     - 1,757.0
     - ``sg13g2_IOPadIn``
     - ``host_rx_data[2]``
     - in
     - host to chip nibble bit 2
     - 
   * - 49
     - east
     - 14
     - 2,576.0
     - 1,872.0
     - ``sg13g2_IOPadIn``
     - ``host_rx_data[3]``
     - in
     - host to chip nibble bit 3
     - 
   * - 50
     - east
     - 15
     - 2,576.0
     - 2,037.0
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O supply (3.3 V)
     - supply, monitor stretch
   * - 51
     - east
     - 16
     - 2,576.0
     - 2,253.0
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O ground
     - supply, monitor stretch
   * - 52
     - north
     - 6
     - 1,795.0
     - 2,576.0
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core ground
     - supply
   * - 53
     - north
     - 5
     - 1,527.0
     - 2,576.0
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core supply (1.2 V)
     - supply
   * - 54
     - north
     - 4
     - 1,259.0
     - 2,576.0
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``
     - ground
     - I/O ground
     - supply
   * - 55
     - north
     - 3
     - 991.0
     - 2,576.0
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``
     - power
     - I/O supply (3.3 V)
     - supply
   * - 56
     - north
     - 2
     - 722.0
     - 2,576.0
     - ``sg13g2_IOPadVss``
     - ``VSS``
     - ground
     - core ground
     - supply
   * - 57
     - north
     - 1
     - 454.0
     - 2,576.0
     - ``sg13g2_IOPadVdd``
     - ``VDD``
     - power
     - core supply (1.2 V)
     - supply
