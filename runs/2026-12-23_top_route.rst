Top routing, ECO and finish
===========================

The top was taken from synthesis to GDS with ``make top-final`` at 8 threads, on the
partition's routed views, and its layout was timed by ``signoff run --only`` between layouts.
All stages together take about four minutes. Two earlier attempts stopped at the route
stage's gate, which allows 40 ps of setup after repair on the global routes
(runs/levanzo_mvm_clock_tree.rst). The figures below are from commit 6f9c918 unless a row
says otherwise.

Causes and fixes
----------------

The first attempt missed setup after the tree on the clock gate enables of the top's units,
which came from registers far from their gates, and on core status read into the AXI read
data across the band. Each top unit now loads its gate enable a cycle early into a register
beside its gate, and the AXI side registers its ready signals, so no path crosses the band
in one cycle.

Global routing then overflowed in the middle of the band, where the vector forwarding, the
partial-sum returns and the stream slices all run east and west on the same layers. The
congestion report put the hot edges along the band's centre line at every x, so the band was
deepened from 30.24 to 39.96 um (die 562.79 x 268.92 um, 2.09:1), and the forwarding's
second stage was shared by the partitions of one column. The M8 and M9 mesh was widened to
2.0 um straps on a 6.25 um pitch at the same time, because the partitions' supply pins saw
4.0% of drop at 1.25 times full load with the narrower mesh and 1.6% with this one.

The route stage now ends in an ECO stage (``flow/top_eco.tcl``) that times the routed
database on its extraction, repairs what misses with 5 ps in hand, and routes again every net
on a new, resized or moved cell.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Routing
   * - global route, band 30.24 um, before repair (earlier RTL)
     - -372
     -
     - 1,228 congested gcell edges
   * - global route, band 39.96 um, before the unit and AXI changes
     - -46.5
     -
     - 221 congested gcell edges
   * - global route, before repair
     - -59.4
     - -22.5
     - 813 tracks over the adjusted capacity on 801 edges, all with free tracks
   * - global route, after repair
     - -13.1
     - +14.4
     - 1,612 tracks over the adjusted capacity on 1,387 edges, all with free tracks
   * - detailed route, extracted
     - -23.5
     - -0.6
     - 0 router markers
   * - ECO, 14,328 nets routed again, extracted
     - +9.8
     - +12.4
     - 0 router markers
   * - sign-off's own extraction, ``--only slack,electrical``
     - +5.0
     - +10.7
     - electrical 19 of 19

The ECO resized 8,980 cells (6,226 of them to another threshold flavor) and added 2,119 hold
buffers. The global router's overflow figure counts the tracks that it reserves for detailed
routing, so no edge was short of real tracks, and detailed routing left no marker.

Sign-off between layouts
------------------------

Three runs of ``signoff run signoff/levanzo_mvm.toml --only ...`` led to the last layout.

The first, on commit ca22344, failed electrical on 45 ports with no buffer (AXI address, data
and strobes, ``axi_rst_n``, ``tms``, ``trst_n``, five scan inputs and five AXI outputs) and
missed hold in shift by 86 ps at SS from ``scan_in[158]`` to the first flop of a top chain.
The top's placement had no ``buffer_ports``, so only the ports that repair happened to buffer
had one, and the layout view gave the scan inputs no hold check, so nothing padded the paths
from the scan inputs. The placement now buffers every signal port once the chains are
stitched, and the layout view times the scan ends against their chains' clocks as shift does.

The second run passed electrical and hold, and missed setup by 2.3 ps at SS on 7 input
paths, such as ``slope_data[26]`` to ``u_vector_in.slope_port_q[26]``, where hold repair had
put four buffers ahead of the port buffer. The flow's extraction read that path about 6 ps
faster than sign-off's. The ECO now repairs with 12 ps in hand in place of 5, and the third
run passed slack (setup +5.0 ps, hold +10.7 ps) and electrical.

Own checks on the final layout
------------------------------

``make flat-timing THREADS=4`` times the top with each partition copy read from the
partition's final netlist and extraction, one session a mode and corner::

    mode   corner  setup wns (ps)  hold wns (ps)  with ports: setup  hold  skew (ps)
    func   slow              10.8           34.0                3.0  10.8       61.0
    func   fast             287.2           12.4              160.4   7.4       32.2
    shift  slow            4284.4           34.0              500.0  10.8       61.0
    shift  fast            4503.4           12.4              615.6   7.4       32.2
    bist   slow              10.8           34.0                3.0  10.8       61.0
    bist   fast             287.2           12.4              160.4   7.4       32.2
    func   slow  setup     27.4  u_vector_in.forward[6].valid_stage[3]$_DFF_P_/QN -> u_part[6].u_partition/u_vec.beat_slopes[83]$_DFFE_PP_/D
    func   slow  SRAM clock pins 80, arrivals 548.8 to 574.0 ps
    flat timing: PASS (setup and hold met between registers, core_clk skew within 120.0 ps)

The worst register path is inside a partition (10.8 ps, as in the partition's own run), and
the worst across a partition edge has 27.4 ps. The core clock reaches the registers of both
levels within 61.0 ps at SS and 32.2 ps at FF. Port paths are shown and not judged, because
their budgets here count from the mean arrival over both levels, not over the top's own
registers as at sign-off. The bist mode gives the same figures as func, because the
partitions' BIST select is a register inside them that the top's constraints do not hold.

``make equiv-top`` proved the top's final netlist equal to its RTL with the partitions as
black boxes, in 10 s. ``make check-shares`` on the final databases::

    level                  copies    flops    gated  by port  gated %     cells     SLVT  SLVT %
    top cells                   1    10794    10707       87     99.2     68530     9795    14.3
    mvm_partition               8     4065     4065        0    100.0     31371     3312    10.6
    whole design                     43314    43227       87     99.8    319498    36291    11.4
    PASS cell shares levanzo_mvm

The ECO's threshold swaps took the top's own SLVT share from 5.3% to 14.3%. The 87 flops
clocked straight from a port must run while the gates are closed: the enable flops of the
partitions' root gates and the units' gates with the reset synchronizers and their
registered copies (52 on core_clk), the BIST controller's control flops (11), the TAP with the
BIST flag synchronizers (22 on tck), and the AXI reset synchronizer and handshake (6 on
axi_clk). A scratch listing by instance name gave these groups.

GDS
---

The first whole sign-off run of the top failed LVS at once: the merged GDS held the
``mvm_partition`` cell empty, because the layout reader took neither the block's LEF nor its
GDS for it. The merge now reads each block that is still empty from its own GDS over the empty
cell and fails on any placed macro left empty. Cell by cell, the merged top's
``mvm_partition`` and its children now equal the partition's GDS. The GDS files are written
without timestamps, so a rebuild gives the same bytes, and the partition's whole run was
repeated on its GDS as rebuilt.
