Scan descriptions
=================

The chip's test tools need each chain's ports, clock, length and flop order, which release 1.0
gave only as lengths in the integration notes. ``scripts/scan_description.py`` now writes a
scan description of each level (``DESIGN.scan``, format in the document Scan description) from
the final netlists, with the capture bench's chain tracer, and ``make handoff`` delivers it.
The scan shift bench takes its lengths and inversions from these files instead of the stitch
reports.

Runs
----

The generator traced 16 chains of 4,065 flops in the partition and 160 chains of 43,290 flops
at the top in 4.9 s, and a second run wrote the same bytes. Every chain agreed with the stitch
report's length, first and last flop, every clock edge is rising, and no wire inverts, so a
chain inverts when its length is odd (16 top chains of 255 or 355 flops).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - scan shift, partition and top, lengths from the descriptions
     - ``SCAN SHIFT PASS: 16 chains, 4065 flops`` and ``160 chains, 43290 flops``
   * - the top's description with chain 130 one flop short (its length and the flop count
       lowered to match, so that the file itself reads as valid)
     - ``SCAN chain 130: length 353, measured 354, 331 mismatches``,
       ``SCAN SHIFT FAIL: 1 of 160 chains``
   * - scan capture on both levels after the tracer's change
     - PASS in four and two states, 99 of 99 clock gates at the top

The generator was also seen to stop on a netlist statement that it could not parse, a chain
that met a constant, a chain one flop longer or shorter than its stitch report, a last flop
and a clock that disagreed with the report. The description reader stops on a flop line
missing from a chain and on a netlist whose sha256 differs from the one recorded in the file.

Not covered
-----------

The shift simulation checks each chain's length and inversion, so a flop order that is wrong
but consistent would pass it. The order, and the load and unload inversions of each flop, come
from the tracer that the capture bench uses, and no second trace checks them. Clock edges,
scan enable and test mode are read from the kit's cell names and from paths of buffers and
inverters. The file says nothing of the resets during shift or of the top's 24 flops outside
the chains.
