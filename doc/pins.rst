.. ===========================================================================
.. pins.rst : generated pin list of sooke_fgd, run sooke_fgd_56
.. written by scripts/pin_table.py from the final DEF through make
.. handoff-pins; not edited by hand
.. ===========================================================================

===============
Sooke-FGD pins
===============

1 Signal pins
=============

The block ``sooke_fgd`` is 2231.00 x 2042.72 um, with its origin at the
south-west corner. The tables below give its signal pins by edge, as the
final DEF of run sooke_fgd_56 places them. Each row is a group of pins
of one bus that stand together, and positions are the pin centres along the
edge in um, x on the north and south edges and y on the east and west
edges, from the lowest to the highest. The exact shapes are those of the
block's LEF abstract.

1.1 North edge
--------------

The north edge holds the pins below.

================== === ==== ===== ================== ================ =========
Pins               Dir Bits Layer Position (um)      Least pitch (um) Bit order
================== === ==== ===== ================== ================ =========
``core_rst_n``     in  1    met2  2182.47
``pkt_data[31:0]`` out 32   met2  2183.39 to 2211.91 0.92             mixed
``pkt_last``       out 1    met2  2212.83
``pkt_ready``      in  1    met2  2213.75
``pkt_valid``      out 1    met2  2214.67
``core_clk``       in  1    met2  2223.41
================== === ==== ===== ================== ================ =========

1.2 South edge
--------------

The south edge holds the pins below.

========================= === ==== ===== ================== ================ =========
Pins                      Dir Bits Layer Position (um)      Least pitch (um) Bit order
========================= === ==== ===== ================== ================ =========
``afe_dac_code[47:0]``    out 48   met2  59.11 to 488.29    8.74             rising
``afe_bitstream[2:0]``    in  3    met2  551.77 to 555.45   1.84             rising
``afe_excitation[0]``     out 1    met2  557.29
``afe_dac_code[95:48]``   out 48   met2  620.31 to 1049.49  8.74             rising
``afe_bitstream[8:3]``    in  6    met2  1107.45 to 1116.65 1.84             rising
``afe_excitation[2:1]``   out 2    met2  1118.49 to 1120.33 1.84             rising
``afe_modulator_strobe``  out 1    met2  1122.17
``afe_refcoil_drive``     out 1    met2  1124.01
``afe_dac_code[143:96]``  out 48   met2  1181.51 to 1610.69 8.74             rising
``afe_bitstream[11:9]``   in  3    met2  1674.17 to 1677.85 1.84             rising
``afe_excitation[3]``     out 1    met2  1679.69
``afe_dac_code[191:144]`` out 48   met2  1742.71 to 2171.89 8.74             rising
========================= === ==== ===== ================== ================ =========

1.3 West edge
-------------

The west edge holds the pins below.

================== === ==== ===== ================== ================ =========
Pins               Dir Bits Layer Position (um)      Least pitch (um) Bit order
================== === ==== ===== ================== ================ =========
``scan_in[11:0]``  in  12   met3  911.54 to 941.46   1.36             mixed
``scan_out[7:0]``  out 8    met3  922.42 to 931.94   1.36             rising
``test_mode``      in  1    met3  933.30
``scan_en``        in  1    met3  975.46
``scan_out[11:8]`` out 4    met3  976.82 to 980.90   1.36             mixed
``hrdata[31:0]``   out 32   met3  1451.46 to 1537.14 1.36             mixed
``haddr[11:0]``    in  12   met3  1469.14 to 1519.46 1.36             mixed
``hwdata[31:0]``   in  32   met3  1486.82 to 1567.06 1.36             mixed
``hreadyout``      out 1    met3  1496.34
``hresp``          out 1    met3  1505.86
``hready``         in  1    met3  1511.30
``hsel``           in  1    met3  1512.66
``htrans[1]``      in  1    met3  1514.02
``hsize[2:0]``     in  3    met3  1522.18 to 1539.86 1.36             rising
``hclk``           in  1    met3  1527.62
``hresetn``        in  1    met3  1538.50
``hwrite``         in  1    met3  1568.42
``htrans[0]``      in  1    met3  1569.78
================== === ==== ===== ================== ================ =========

2 Supply pins
=============

The supply pins are the straps that run across the die from edge to edge,
as the table below gives. Positions are strap centres.

======= ====== ===== ====== ========== ==================== ========== ==========
Net     Use    Layer Straps Width (um) Position (um)        Pitch (um) Edges
======= ====== ===== ====== ========== ==================== ========== ==========
``VDD`` power  met5  50     3.20       y = 12.48 to 2011.68 40.80      east, west
``VSS`` ground met5  50     3.20       y = 6.08 to 2005.28  40.80      east, west
======= ====== ===== ====== ========== ==================== ========== ==========
