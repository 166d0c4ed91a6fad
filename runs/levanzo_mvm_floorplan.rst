Top floorplan
=============

The top places the eight partitions as blocks in two rows of four, pins down, with the top
logic in a band along the south edge and in the channel between the rows. The floorplan was
made with ``make top-floorplan`` from the partition's placed checkpoint of 22:35, whose
abstract is 133.164 x 108.000 um. Every figure below is read back from ``sizing.rpt``,
``floorplan.log`` and ``bumps.tcl`` in ``build/levanzo_mvm/floorplan``.

Outline
-------

Partition p stands in column p / 2, the even ones in the south row. Each partition origin is
rounded up to a multiple of 1.728 um in x, the least common multiple of the vertical track
pitches and the site width, so that the partition's M5 pins lie on the top's tracks, and to
a row in y.

.. list-table::
   :header-rows: 1

   * - Term
     - Width (um)
     - Height (um)
   * - core margin, both sides
     - 2 x 1.080
     - 2 x 1.080
   * - west channel (wires to the west pins)
     - 11.016
     -
   * - partitions
     - 4 x 133.164
     - 2 x 108.000
   * - column channels (wires only)
     - 3 x 6.804
     -
   * - band of top logic
     -
     - 30.240
   * - row channel
     -
     - 10.800
   * - die
     - 562.788
     - 259.200

The die is 2.17 to 1, long side south. The column channels come out at 6.804 um rather than
the 5.4 um asked for, by the rounding of the partition origins. With the partition's earlier
outline of 119.286 x 118.260 um the same rules gave 507.438 x 279.720 um, which is 1.81 to 1.

Rows stay in the band and the row channel only. Row pieces in the column and west channels
are under 14 um long, which leaves them without taps, so they are dropped. The rows hold
5,361 um2 of synthesized cells in 22,100 um2, 24.3% before scan and repair.

Pins
----

Pins stand three M5 tracks apart (0.144 um) on the south edge and five or six M4 tracks apart
on the west edge, in ascending bit order from west to east and from south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
   * - south
     - stream_data[511:0], slices 0 and 1, under column 0
     - x 41.92 to 115.50
   * - south
     - stream_data[1023:512], slices 2 and 3, under column 1
     - x 176.99 to 250.57
   * - south
     - slope_data, slope_valid, slope_ready, applied_data, applied_valid, applied_ready,
       stream_valid, stream_ready
     - x 251.58 to 279.95
   * - south
     - core_clk, axi_clk, either side of the midpoint (281.39)
     - x 280.96, 281.92
   * - south
     - cmd_valid, cmd_ready, cmd_data
     - x 282.87 to 292.24
   * - south
     - stream_data[1535:1024], slices 4 and 5, under column 2
     - x 320.12 to 393.71
   * - south
     - stream_data[2047:1536], slices 6 and 7, under column 3
     - x 458.36 to 531.95
   * - west
     - core_rst_n, axi_rst_n, the AXI4-Lite ports, tck, tms, tdi, tdo, trst_n, test_mode,
       scan_en
     - y 2.99 to 28.43
   * - west
     - scan_in[n] and scan_out[n] in pairs, n from 0 to 159
     - y 31.36 to 123.23

The pin script checks that every port is placed exactly once. With one command bit left out
of the configuration, in a scratch run, it stopped as it should::

    pins: 1 ports have no place ({cmd_data[63]}), or one was placed twice

Fences
------

Fences hold their own cells at half density, so that the other cells keep room.

.. list-table::
   :header-rows: 1

   * - Fence
     - Cells
     - Box (um)
   * - root gate and enable flop of partition p, under its clock pin
     - 2 each
     - 6.48 x 1.62
   * - stream port registers of a column, over their pins
     - 514 each
     - 73.6 x 5.1
   * - sequencer, vector port control and output buffer, over the middle pins
     - 1,680
     - 67.6 x 18.4
   * - AXI, TAP and BIST control, west end of the band
     - 345
     - 60.0 x 4.3
   * - last forwarding and first return stage of a north partition, row channel
     - 453 each
     - 133.2 x 2.7

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails of the top's rows
     - 0.018, 0.54
   * - M5, M6
     - straps in the band and the row channel, cut away over the partitions
     - as in the partition
   * - M7
     - straps over everything, joined to the partitions' M6 supply pins
     - 0.544, 10.8 a pair
   * - M8, M9
     - mesh under the bumps, VDD and VSS straps side by side
     - 1.6, 12.5 a pair

The M6 to M7 vias take a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um. Over the
partitions only V6, V7 and V8 cuts are drawn. The 60 bumps stand on a 50 um grid over every
fourth mesh pair, with VDD and VSS alternating in both directions. ``bumps.tcl`` gives each
bump as three feed points on its net's M9 strap under a 16 um pad, 84 points a net, as Tcl
lists of layer, x and y in um:

::

    set bump_sources(VDD) {{M9 8.930 7.330} {M9 8.930 14.330} ...}
    set bump_sources(VSS) {{M9 5.730 50.330} {M9 5.730 57.330} ...}

With M8 and M9 given 8.4e-3 and 8.9e-3 of resistance, the placed grid read as connected on
VDD, and the drop from the top's own cells alone was 0.83% (11.3 mW). The partitions' views
carry no power, so this is no figure at full load, and the limit of 2.0% is not yet checked.

Not checked
-----------

Routing over the channels, the grid's vias against the deck, antennas and the drop at full
load.
