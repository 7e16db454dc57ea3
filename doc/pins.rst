.. Written by scripts/pin_list.py --rst from the final layout of release 1.1, run r15-parity-eco-held-wires (build/tofino_parity/6_final.def).

.. list-table:: Pads
   :header-rows: 1

   * - side
     - slot
     - pad
     - cell
     - centre (um)
     - bond pad centre (um)
     - signal
     - direction
     - function
     - clock or reset domain
     - supplies
   * - north
     - 0
     - ``u_pad_smp_i_1``
     - ``sg13g2_IOPadIn``
     - 360.0, 2570.0
     - 360.0, 2695.0
     - ``smp_i[1]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - north
     - 1
     - ``u_pad_smp_i_0``
     - ``sg13g2_IOPadIn``
     - 440.0, 2570.0
     - 440.0, 2695.0
     - ``smp_i[0]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - north
     - 2
     - ``u_pad_smp_sop``
     - ``sg13g2_IOPadIn``
     - 520.0, 2570.0
     - 520.0, 2695.0
     - ``smp_sop``
     - input
     - packet header
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - north
     - 4
     - ``u_pad_iovss_north_0``
     - ``sg13g2_IOPadIOVss``
     - 680.0, 2570.0
     - 680.0, 2695.0
     - ``IOVSS``
     - ground
     - pad ground
     -
     - IOVDD IOVSS VDD VSS
   * - north
     - 5
     - ``u_pad_iovdd_north_0``
     - ``sg13g2_IOPadIOVdd``
     - 760.0, 2570.0
     - 760.0, 2695.0
     - ``IOVDD``
     - power
     - pad supply, 3.3 V
     -
     - IOVDD IOVSS VDD VSS
   * - north
     - 8
     - ``u_pad_vss_north_0``
     - ``sg13g2_IOPadVss``
     - 1000.0, 2570.0
     - 1000.0, 2695.0
     - ``VSS``
     - ground
     - core ground
     -
     - IOVDD IOVSS VDD VSS
   * - north
     - 9
     - ``u_pad_vdd_north_0``
     - ``sg13g2_IOPadVdd``
     - 1080.0, 2570.0
     - 1080.0, 2695.0
     - ``VDD``
     - power
     - core supply, 1.2 V
     -
     - IOVDD IOVSS VDD VSS
   * - north
     - 13
     - ``u_pad_clk_core``
     - ``sg13g2_IOPadIn``
     - 1400.0, 2570.0
     - 1400.0, 2695.0
     - ``clk_core``
     - input
     - core clock
     - clk_core
     - IOVDD IOVSS VDD VSS
   * - north
     - 18
     - ``u_pad_vss_north_1``
     - ``sg13g2_IOPadVss``
     - 1800.0, 2570.0
     - 1800.0, 2695.0
     - ``VSS``
     - ground
     - core ground
     -
     - IOVDD IOVSS VDD VSS
   * - north
     - 19
     - ``u_pad_vdd_north_1``
     - ``sg13g2_IOPadVdd``
     - 1880.0, 2570.0
     - 1880.0, 2695.0
     - ``VDD``
     - power
     - core supply, 1.2 V
     -
     - IOVDD IOVSS VDD VSS
   * - east
     - 1
     - ``u_pad_iovss_east_0``
     - ``sg13g2_IOPadIOVss``
     - 2570.0, 440.0
     - 2695.0, 440.0
     - ``IOVSS``
     - ground
     - pad ground
     -
     - IOVDD IOVSS VDD VSS
   * - east
     - 2
     - ``u_pad_iovdd_east_0``
     - ``sg13g2_IOPadIOVdd``
     - 2570.0, 520.0
     - 2695.0, 520.0
     - ``IOVDD``
     - power
     - pad supply, 3.3 V
     -
     - IOVDD IOVSS VDD VSS
   * - east
     - 3
     - ``u_pad_out_data_0``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 600.0
     - 2695.0, 600.0
     - ``out_data[0]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 4
     - ``u_pad_out_data_1``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 680.0
     - 2695.0, 680.0
     - ``out_data[1]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 5
     - ``u_pad_out_data_2``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 760.0
     - 2695.0, 760.0
     - ``out_data[2]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 6
     - ``u_pad_out_data_3``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 840.0
     - 2695.0, 840.0
     - ``out_data[3]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 7
     - ``u_pad_out_data_4``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 920.0
     - 2695.0, 920.0
     - ``out_data[4]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 8
     - ``u_pad_out_data_5``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 1000.0
     - 2695.0, 1000.0
     - ``out_data[5]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 9
     - ``u_pad_out_data_6``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 1080.0
     - 2695.0, 1080.0
     - ``out_data[6]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 10
     - ``u_pad_out_data_7``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 1160.0
     - 2695.0, 1160.0
     - ``out_data[7]``
     - output
     - record byte
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 11
     - ``u_pad_out_valid``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 1240.0
     - 2695.0, 1240.0
     - ``out_valid``
     - output
     - byte offered
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 12
     - ``u_pad_out_sop``
     - ``sg13g2_IOPadOut16mA``
     - 2570.0, 1320.0
     - 2695.0, 1320.0
     - ``out_sop``
     - output
     - first byte of a record
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 13
     - ``u_pad_iovss_east_1``
     - ``sg13g2_IOPadIOVss``
     - 2570.0, 1400.0
     - 2695.0, 1400.0
     - ``IOVSS``
     - ground
     - pad ground
     -
     - IOVDD IOVSS VDD VSS
   * - east
     - 14
     - ``u_pad_iovdd_east_1``
     - ``sg13g2_IOPadIOVdd``
     - 2570.0, 1480.0
     - 2695.0, 1480.0
     - ``IOVDD``
     - power
     - pad supply, 3.3 V
     -
     - IOVDD IOVSS VDD VSS
   * - east
     - 16
     - ``u_pad_out_ready``
     - ``sg13g2_IOPadIn``
     - 2570.0, 1640.0
     - 2695.0, 1640.0
     - ``out_ready``
     - input
     - byte taken
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 17
     - ``u_pad_clk_out``
     - ``sg13g2_IOPadIn``
     - 2570.0, 1720.0
     - 2695.0, 1720.0
     - ``clk_out``
     - input
     - output clock
     - clk_out
     - IOVDD IOVSS VDD VSS
   * - east
     - 19
     - ``u_pad_vss_east_0``
     - ``sg13g2_IOPadVss``
     - 2570.0, 1880.0
     - 2695.0, 1880.0
     - ``VSS``
     - ground
     - core ground
     -
     - IOVDD IOVSS VDD VSS
   * - east
     - 20
     - ``u_pad_vdd_east_0``
     - ``sg13g2_IOPadVdd``
     - 2570.0, 1960.0
     - 2695.0, 1960.0
     - ``VDD``
     - power
     - core supply, 1.2 V
     -
     - IOVDD IOVSS VDD VSS
   * - south
     - 0
     - ``u_pad_iovss_south_0``
     - ``sg13g2_IOPadIOVss``
     - 360.0, 230.0
     - 360.0, 105.0
     - ``IOVSS``
     - ground
     - pad ground
     -
     - IOVDD IOVSS VDD VSS
   * - south
     - 1
     - ``u_pad_vdd_south_0``
     - ``sg13g2_IOPadVdd``
     - 440.0, 230.0
     - 440.0, 105.0
     - ``VDD``
     - power
     - core supply, 1.2 V
     -
     - IOVDD IOVSS VDD VSS
   * - south
     - 2
     - ``u_pad_vss_south_0``
     - ``sg13g2_IOPadVss``
     - 520.0, 230.0
     - 520.0, 105.0
     - ``VSS``
     - ground
     - core ground
     -
     - IOVDD IOVSS VDD VSS
   * - south
     - 3
     - ``u_pad_vdd_south_1``
     - ``sg13g2_IOPadVdd``
     - 600.0, 230.0
     - 600.0, 105.0
     - ``VDD``
     - power
     - core supply, 1.2 V
     -
     - IOVDD IOVSS VDD VSS
   * - south
     - 4
     - ``u_pad_vss_south_1``
     - ``sg13g2_IOPadVss``
     - 680.0, 230.0
     - 680.0, 105.0
     - ``VSS``
     - ground
     - core ground
     -
     - IOVDD IOVSS VDD VSS
   * - south
     - 5
     - ``u_pad_iovdd_south_0``
     - ``sg13g2_IOPadIOVdd``
     - 760.0, 230.0
     - 760.0, 105.0
     - ``IOVDD``
     - power
     - pad supply, 3.3 V
     -
     - IOVDD IOVSS VDD VSS
   * - south
     - 6
     - ``u_pad_scan_out_0``
     - ``sg13g2_IOPadOut16mA``
     - 840.0, 230.0
     - 840.0, 105.0
     - ``scan_out[0]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 7
     - ``u_pad_scan_in_0``
     - ``sg13g2_IOPadIn``
     - 920.0, 230.0
     - 920.0, 105.0
     - ``scan_in[0]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 8
     - ``u_pad_scan_out_1``
     - ``sg13g2_IOPadOut16mA``
     - 1000.0, 230.0
     - 1000.0, 105.0
     - ``scan_out[1]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 9
     - ``u_pad_scan_in_1``
     - ``sg13g2_IOPadIn``
     - 1080.0, 230.0
     - 1080.0, 105.0
     - ``scan_in[1]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 10
     - ``u_pad_rst_smp_n``
     - ``sg13g2_IOPadIn``
     - 1160.0, 230.0
     - 1160.0, 105.0
     - ``rst_smp_n``
     - input
     - sample reset, active low
     - asynchronous, released in clk_smp and clk_core
     - IOVDD IOVSS VDD VSS
   * - south
     - 11
     - ``u_pad_rst_core_n``
     - ``sg13g2_IOPadIn``
     - 1240.0, 230.0
     - 1240.0, 105.0
     - ``rst_core_n``
     - input
     - core reset, active low
     - asynchronous, released in clk_core, clk_smp and clk_out
     - IOVDD IOVSS VDD VSS
   * - south
     - 12
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - 1320.0, 230.0
     - 1320.0, 105.0
     - ``scan_en``
     - input
     - scan shift enable
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 13
     - ``u_pad_scan_out_2``
     - ``sg13g2_IOPadOut16mA``
     - 1400.0, 230.0
     - 1400.0, 105.0
     - ``scan_out[2]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 14
     - ``u_pad_scan_in_2``
     - ``sg13g2_IOPadIn``
     - 1480.0, 230.0
     - 1480.0, 105.0
     - ``scan_in[2]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 15
     - ``u_pad_scan_out_3``
     - ``sg13g2_IOPadOut16mA``
     - 1560.0, 230.0
     - 1560.0, 105.0
     - ``scan_out[3]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 16
     - ``u_pad_scan_in_3``
     - ``sg13g2_IOPadIn``
     - 1640.0, 230.0
     - 1640.0, 105.0
     - ``scan_in[3]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 17
     - ``u_pad_scan_out_4``
     - ``sg13g2_IOPadOut16mA``
     - 1720.0, 230.0
     - 1720.0, 105.0
     - ``scan_out[4]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 18
     - ``u_pad_scan_in_4``
     - ``sg13g2_IOPadIn``
     - 1800.0, 230.0
     - 1800.0, 105.0
     - ``scan_in[4]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 19
     - ``u_pad_scan_out_5``
     - ``sg13g2_IOPadOut16mA``
     - 1880.0, 230.0
     - 1880.0, 105.0
     - ``scan_out[5]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 20
     - ``u_pad_scan_in_5``
     - ``sg13g2_IOPadIn``
     - 1960.0, 230.0
     - 1960.0, 105.0
     - ``scan_in[5]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 21
     - ``u_pad_scan_out_6``
     - ``sg13g2_IOPadOut16mA``
     - 2040.0, 230.0
     - 2040.0, 105.0
     - ``scan_out[6]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 22
     - ``u_pad_scan_in_6``
     - ``sg13g2_IOPadIn``
     - 2120.0, 230.0
     - 2120.0, 105.0
     - ``scan_in[6]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 23
     - ``u_pad_scan_out_7``
     - ``sg13g2_IOPadOut16mA``
     - 2200.0, 230.0
     - 2200.0, 105.0
     - ``scan_out[7]``
     - output
     - scan chain output
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 24
     - ``u_pad_scan_in_7``
     - ``sg13g2_IOPadIn``
     - 2280.0, 230.0
     - 2280.0, 105.0
     - ``scan_in[7]``
     - input
     - scan chain input
     - clk_core (test)
     - IOVDD IOVSS VDD VSS
   * - south
     - 25
     - ``u_pad_rst_out_n``
     - ``sg13g2_IOPadIn``
     - 2360.0, 230.0
     - 2360.0, 105.0
     - ``rst_out_n``
     - input
     - output reset, active low
     - asynchronous, released in clk_out and clk_core
     - IOVDD IOVSS VDD VSS
   * - south
     - 26
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - 2440.0, 230.0
     - 2440.0, 105.0
     - ``test_mode``
     - input
     - test mode, low in operation
     - static
     - IOVDD IOVSS VDD VSS
   * - west
     - 2
     - ``u_pad_iovdd_west_0``
     - ``sg13g2_IOPadIOVdd``
     - 230.0, 520.0
     - 105.0, 520.0
     - ``IOVDD``
     - power
     - pad supply, 3.3 V
     -
     - IOVDD IOVSS VDD VSS
   * - west
     - 4
     - ``u_pad_iovss_west_0``
     - ``sg13g2_IOPadIOVss``
     - 230.0, 680.0
     - 105.0, 680.0
     - ``IOVSS``
     - ground
     - pad ground
     -
     - IOVDD IOVSS VDD VSS
   * - west
     - 5
     - ``u_pad_vss_west_0``
     - ``sg13g2_IOPadVss``
     - 230.0, 760.0
     - 105.0, 760.0
     - ``VSS``
     - ground
     - core ground
     -
     - IOVDD IOVSS VDD VSS
   * - west
     - 6
     - ``u_pad_vdd_west_0``
     - ``sg13g2_IOPadVdd``
     - 230.0, 840.0
     - 105.0, 840.0
     - ``VDD``
     - power
     - core supply, 1.2 V
     -
     - IOVDD IOVSS VDD VSS
   * - west
     - 7
     - ``u_pad_smp_valid``
     - ``sg13g2_IOPadIn``
     - 230.0, 920.0
     - 105.0, 920.0
     - ``smp_valid``
     - input
     - sample word present
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 8
     - ``u_pad_smp_q_9``
     - ``sg13g2_IOPadIn``
     - 230.0, 1000.0
     - 105.0, 1000.0
     - ``smp_q[9]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 9
     - ``u_pad_smp_q_8``
     - ``sg13g2_IOPadIn``
     - 230.0, 1080.0
     - 105.0, 1080.0
     - ``smp_q[8]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 10
     - ``u_pad_smp_q_7``
     - ``sg13g2_IOPadIn``
     - 230.0, 1160.0
     - 105.0, 1160.0
     - ``smp_q[7]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 11
     - ``u_pad_smp_q_6``
     - ``sg13g2_IOPadIn``
     - 230.0, 1240.0
     - 105.0, 1240.0
     - ``smp_q[6]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 12
     - ``u_pad_smp_q_5``
     - ``sg13g2_IOPadIn``
     - 230.0, 1320.0
     - 105.0, 1320.0
     - ``smp_q[5]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 13
     - ``u_pad_smp_q_4``
     - ``sg13g2_IOPadIn``
     - 230.0, 1400.0
     - 105.0, 1400.0
     - ``smp_q[4]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 14
     - ``u_pad_smp_q_3``
     - ``sg13g2_IOPadIn``
     - 230.0, 1480.0
     - 105.0, 1480.0
     - ``smp_q[3]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 15
     - ``u_pad_smp_q_2``
     - ``sg13g2_IOPadIn``
     - 230.0, 1560.0
     - 105.0, 1560.0
     - ``smp_q[2]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 16
     - ``u_pad_smp_q_1``
     - ``sg13g2_IOPadIn``
     - 230.0, 1640.0
     - 105.0, 1640.0
     - ``smp_q[1]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 17
     - ``u_pad_smp_q_0``
     - ``sg13g2_IOPadIn``
     - 230.0, 1720.0
     - 105.0, 1720.0
     - ``smp_q[0]``
     - input
     - sample or packet word, Q
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 18
     - ``u_pad_clk_smp``
     - ``sg13g2_IOPadIn``
     - 230.0, 1800.0
     - 105.0, 1800.0
     - ``clk_smp``
     - input
     - sample clock
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 19
     - ``u_pad_smp_i_9``
     - ``sg13g2_IOPadIn``
     - 230.0, 1880.0
     - 105.0, 1880.0
     - ``smp_i[9]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 20
     - ``u_pad_smp_i_8``
     - ``sg13g2_IOPadIn``
     - 230.0, 1960.0
     - 105.0, 1960.0
     - ``smp_i[8]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 21
     - ``u_pad_smp_i_7``
     - ``sg13g2_IOPadIn``
     - 230.0, 2040.0
     - 105.0, 2040.0
     - ``smp_i[7]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 22
     - ``u_pad_smp_i_6``
     - ``sg13g2_IOPadIn``
     - 230.0, 2120.0
     - 105.0, 2120.0
     - ``smp_i[6]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 23
     - ``u_pad_smp_i_5``
     - ``sg13g2_IOPadIn``
     - 230.0, 2200.0
     - 105.0, 2200.0
     - ``smp_i[5]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 24
     - ``u_pad_smp_i_4``
     - ``sg13g2_IOPadIn``
     - 230.0, 2280.0
     - 105.0, 2280.0
     - ``smp_i[4]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 25
     - ``u_pad_smp_i_3``
     - ``sg13g2_IOPadIn``
     - 230.0, 2360.0
     - 105.0, 2360.0
     - ``smp_i[3]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
   * - west
     - 26
     - ``u_pad_smp_i_2``
     - ``sg13g2_IOPadIn``
     - 230.0, 2440.0
     - 105.0, 2440.0
     - ``smp_i[2]``
     - input
     - sample or packet word, I
     - clk_smp
     - IOVDD IOVSS VDD VSS
