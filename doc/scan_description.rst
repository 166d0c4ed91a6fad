Scan description
================

Each level of ``levanzo_mvm`` comes with a scan description, a text file that lists every scan
chain of the level's final netlist with its ports, clock, controls, inversion and flops in
shift order. ``DESIGN.scan`` describes ``DESIGN.v`` of the same hand-off folder.
``scripts/scan_description.py`` writes both files from the final netlists. It traces each chain
backwards from scan_out[n] to scan_in[n] through buffers, inverters and, at the top, the
partitions' scan pins, and compares every chain with the stitch report of the placed layout.

The partition's file has 16 chains and 4,065 flops. The top's file has 160 chains and 43,290
flops, and chains 0 to 127 pass through the eight partitions (integration notes, Test access).

Shift
-----

During shift the test mode port is held at its active value, the scan enable port is asserted,
and the chain's clock is pulsed at its active edge. The bit applied at scan_in[n] appears at
scan_out[n] after ``length`` active edges, inverted when the chain's ``inversion`` is 1. Every
scan flop of the kit has only an inverted output, so a chain inverts once per flop, and the
chain's inversion is the parity of its length plus that of the inverters on its wires. In both
netlists no wire inverts, so a chain inverts exactly when its length is odd.

Layout of the file
------------------

The file is read line by line, as words separated by spaces. A ``#`` starts a comment that runs
to the end of the line. The first line is ``scan_description 1``, the format and its version.
The header lines follow, then one block a chain, in chain order.

.. list-table:: Header lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``design MODULE``
     - the level
   * - ``netlist MODULE PATH sha256 SUM``
     - a netlist that the chains were traced through, with the SHA-256 of the file, the
       level's first, and at the top the partition's next
   * - ``stitch_report MODULE PATH sha256 SUM``
     - a stitch report that the chains were checked against
   * - ``divider /``
     - the character between a partition instance and a name inside it
   * - ``scan_enable PORT VALUE``
     - the scan enable of the level's chains and its active value
   * - ``test_mode PORT VALUE``
     - the test mode of the level's chains and its active value
   * - ``chains N``
     - the number of chains, numbered from 0
   * - ``flops N``
     - the number of flops in all chains

A chain's block begins with ``chain N`` and ends with ``end chain N``. Its lines are indented by
two spaces.

.. list-table:: Chain lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``scan_in PORT``, ``scan_out PORT``
     - the chain's input and output port bits
   * - ``clock PORT EDGE``
     - the clock port and the active edge (``rising`` or ``falling``), with the inverters on
       the clock path taken into account
   * - ``scan_enable PORT VALUE``
     - the port that drives the SE pin of every flop of the chain, and its active value
   * - ``test_mode PORT VALUE``
     - the port that drives the test enable of the clock gates between the chain's flops and
       their clock port, and its active value, or ``test_mode none`` for a chain behind no gate
   * - ``length N``
     - the number of flops
   * - ``inversion 0|1``
     - 1 if a bit at scan_in arrives inverted at scan_out
   * - ``segment INSTANCE MODULE chain K positions FIRST LAST``
     - at the top, the flops FIRST to LAST are chain K of the partition instance
   * - ``flop POSITION INVERTS LOAD UNLOAD CELL NAME``
     - one flop, as in the next table

.. list-table:: Flop lines
   :header-rows: 1

   * - Column
     - Meaning
   * - POSITION
     - 0 for the flop whose SI is fed from scan_in, ``length`` - 1 for the flop that drives
       scan_out
   * - INVERTS
     - 1 if the flop inverts from its SI to its scan output (QN), which is the case for every
       scan flop of the kit
   * - LOAD
     - the inversion from scan_in to the flop's SI
   * - UNLOAD
     - the inversion from the value that the flop samples at D or SI to scan_out, the flop's
       own inversion included
   * - CELL
     - the library cell
   * - NAME
     - the instance, with the partition instance and the divider in front at the top

LOAD and UNLOAD together give the chain's inversion for every flop. A bit captured at a flop's D
pin is seen at scan_out after ``length`` - 1 - POSITION shift edges, inverted if UNLOAD is 1,
so that of the last flop is seen at once. To load a value into a flop, the bit applied at
scan_in is that value, inverted if LOAD is 1, and it must be at scan_in for the first of the
last POSITION + 1 edges of the load.

Names are given as in the netlist, without Verilog escapes. Names of the flops hold dots and
brackets of the RTL hierarchy (``u_mat.write_data[99]$_DFFE_PP_``), so only the divider
separates levels of the netlist. An example of a chain through partition 1::

    chain 17
      scan_in scan_in[17]
      scan_out scan_out[17]
      clock core_clk rising
      scan_enable scan_en 1
      test_mode test_mode 1
      length 254
      inversion 0
      segment u_part[1].u_partition mvm_partition chain 1 positions 0 253
      flop 0 1 0 0 SDFHx1_ASAP7_75t_R u_part[1].u_partition/u_mat.write_data[54]$_DFFE_PP_
      flop 1 1 1 1 SDFHx1_ASAP7_75t_R u_part[1].u_partition/u_mat.write_data[14]$_DFFE_PP_

Checks
------

The file is not written, and ``make scan-description`` fails, if a netlist statement does not
parse, if a chain meets a cell other than a buffer, an inverter or a scan flop (or, at the top,
a partition's scan pins) before it reaches its scan_in port, or if a chain's length, first
flop, last flop or clock differs from its stitch report. It also fails if a chain mixes clocks,
edges or scan enables, if a control does not come from a port, or if a partition chain is not
passed exactly once at the top. The file is read back, with the checks of the reader below,
before it replaces the previous one.

The scan shift simulation reads the chains' lengths and inversions from the description
through ``scripts/scan_chains.py``. The reader refuses a line it does not know, flops out of
order, a flop count other than the chain's length, a flop whose LOAD and UNLOAD disagree with
the chain's inversion, and a description written from another netlist than the one simulated
(by the SHA-256 of the header).

The description gives the shift path only. Capture, the non-scan flops (24 at the top) and the
timing of shift are not part of it. The shift constraints are given in ``DESIGN_shift.sdc``.
