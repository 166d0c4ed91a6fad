Flat timing of the bist mode, and skew between core_clk and axi_clk
====================================================================

In release 1.0, ``make flat-timing`` gave the bist mode the func mode's figures, because the
BIST select register (``u_mbist.bist_select_q``) sits inside each partition copy, where the
top's constraints cannot hold it. The flat session of the bist mode now holds it by case
analysis in every copy, at 1 on Q or at 0 on QN, as the partition's own bist constraints do.
The engine sets the register when a run starts and only the control's reset clears it, so it
stays set for the whole BIST run. The session stops if a copy holds no such register.

The same sessions now also give the worst paths into the SRAM inputs, and the worst path each
way between core_clk and axi_clk, from which the skew that the chip may add between the two
clock pins follows. All figures below come from ``make flat-timing`` on the final layouts of
commit a3ce9e6, whose wires are the router's own extraction of both levels, not sign-off's.

Results
-------

.. list-table:: Between registers, ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - core_clk skew SS / FF
   * - func
     - 9.8
     - 18.0
     - 287.1
     - 12.2
     - 73.6 / 34.6
   * - shift
     - 4,342.8
     - 18.0
     - 4,530.3
     - 12.2
     - 73.6 / 34.6
   * - bist
     - 9.8
     - 18.0
     - 287.1
     - 12.2
     - 73.6 / 34.6

The worst paths of bist lie outside the SRAMs, so its totals equal func's. At the SRAM inputs
the modes now differ. In func the worst setup path at SS starts at the unheld BIST select
(123.9 ps) and datapath registers reach the SRAMs (260.8 ps setup SS, 24.2 ps hold FF). In
bist every path to an SRAM input starts in the engine (159.7 ps setup and 119.1 ps hold at SS,
400.4 ps and 34.6 ps at FF) and none comes from the datapath. The select was held on eight
pins, one bit in each copy.

.. list-table:: Between core_clk and axi_clk, worst slack in ps after the clocks' uncertainty
   :header-rows: 1

   * - Mode
     - core to AXI setup SS
     - core to AXI hold FF
     - AXI to core setup SS
     - AXI to core hold FF
   * - func and bist
     - 59.5
     - 90.0
     - 77.5
     - 109.0
   * - shift
     - 9,063.3
     - 90.0
     - 9,059.0
     - 109.0

An axi_clk edge late by s takes s from core to AXI hold and from AXI to core setup, and an
early one from core to AXI setup and AXI to core hold. The chip may therefore make axi_clk up to
77.5 ps later or 59.5 ps earlier than core_clk at the block's pins. Every worst path is between
registers of the top.

A wrong register name (``FLAT_BIST_SELECT=u_mbist.bist_sel_q*``) stopped both bist sessions
with ``no BIST select register u_mbist.bist_sel_q* in u_part[0].u_partition``, and the
summary then failed and derived no skew. A summary with the crossing line removed, or with the
select held on no bit, failed as well.

Not covered
-----------

The func session does not hold the select at 0, although the partition's func constraints
do, so it also times the engine's paths into the SRAMs, which is pessimistic. It stays so that
the released func figures keep their meaning. The release 1.0 notes quoted 90.4 ps from core
to AXI setup, read from an earlier top's sign-off run; the cause of the difference to 59.5 ps
on the final layout was not looked into.
