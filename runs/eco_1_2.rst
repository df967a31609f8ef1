Release 1.2 change in metal
===========================

Release 1.2 adds monitor mode (Solvang-IRL interface, section Monitor mode) to the partition
and moves the revision to 2, on release 1.1's final layouts, by new wires and vias alone. Make
rebuilds release 1.1 first and then runs the change as a scripted stage on the final databases
(``flow/irl_pipe/monitor_eco.tcl``, ``flow/irl_top/revision_eco.tcl``). The figures below come
from the main build, with sign-off's whole runs of the changed configurations (partition ECO
run 1, top ECO run 1 in run table "Runs"). The release build repeats them in the run record "Release 1.2".

Deriving the patch
------------------

The RTL change is ``eco/rtl.patch``. Its resynthesis (``make eco-synth``) is the netlist that
``equiv`` compares with. ``make eco-cones`` compares the fan-in cone of every register input
and output port of release 1.1's synthesized netlist with the resynthesis. Two synthesis runs
build even an unchanged cone from other gates, so the cones are compared by their support, the
registers, ports and ties they read::

  points compared: 7350, supports that differ: 34
  new register u_regs.monitor/D: cells 0 -> 35, leaves 0 -> 17
  changed register u_regs.response_data[0]/D: cells 138 -> 102, leaves 61 -> 63
    leaves gained: register u_regs.monitor, register unavailable_q
  changed register u_regs.response_data[1..31]/D: leaves gained: register unavailable_q
  changed register u_verdict.verdict_allow/D: cells 9 -> 12, leaves 6 -> 7
    leaves gained: register u_regs.monitor
  asked register u_regs.response_error/D: cells 55 -> 56, leaves 20 -> 20

The 31 other data bits gain ``unavailable_q`` only in their structure. Both releases read it
in the response's branch condition, and release 1.1's synthesis had folded it away. The
response error changes its function (an access to ``0x005`` is accepted) and not its support,
so it is listed by name. At the top the four revision bits are the only cones that differ, each
trading its TIEHI for a TIELO or the reverse.

The patch was mapped by hand onto the spare kinds and written as a gate table in the stage's
script. Each gate takes the nearest cluster with a spare of its kind, or a larger spare with
inputs tied (an OAI22 or AOI22 as a NAND2 or NOR2, a NAND2 as an inverter). Gates on the
verdict path take their own kind only, and are placed first. The XOR2 spares never stand in,
since the fast library has no arcs for them. Registers are tapped at their QN pins, and the core
reset at the nearest net of its buffer tree.

* Decode of offset ``0x005`` from the request registers, in four levels (12 gates).
* Write and read hits with the request's valid and write bits (6 gates).
* The monitor register, a spare SDFHx1, loaded through an AOI22 mux whose data and hold
  terms carry the reset (5 gates and the flop).
* ``response_data[0]``: the old read term ended in a NOR2, whose two inputs now go to a
  spare OAI22 that adds the monitor bit in the same stage. The NOR2 keeps its place with its
  output open (3 gates).
* ``response_error``: cleared on a hit (2 gates).
* ``verdict_allow``: the monitor bit and ``valid_q[12]`` added before the verdict register,
  so the output stays driven straight from its register (3 gates).

That is 31 gates and one flop against 35 cells in the resynthesized monitor cone and 3 more
cells in the verdict cone.

Spares used
-----------

33 of the partition's 384 spares, all in clusters 6 and 7, which lie 27 um apart between
the request registers and the verdict register. The top uses none.

.. list-table::
   :header-rows: 1

   * - Cluster
     - dff
     - nand2
     - nor2
     - inv
     - aoi22
     - oai22
   * - ``spare_c06``
     - 1
     - 4
     - 4
     - 4
     - 2
     - 2
   * - ``spare_c07``
     -
     - 4
     - 4
     - 4
     - 2
     - 2

The nets they joined, from ``build/eco/irl_pipe/final/spares_used.rpt`` (the hand-off's
``spares.txt`` marks the same spares as used)::

  spare_c06_dff_0   monitor register  D=monitor_d SE=net544 SI=_00138_ QN=monitor_n
  spare_c06_nor2_0  verdict term      A=monitor_n B=_01380_ (valid_q[12] QN)
  spare_c06_aoi22_1 allow D           A1=verdict_term A2=net1460 (reset) B1=B2=_26386_ (old D)
  spare_c06_inv_0   allow D           drives u_verdict.verdict_allow/D
  spare_c07_oai22_0 read data bit 0   A1=net1364 A2=_08134_ (old NOR2 inputs) B1=read_term_n
  spare_c07_inv_0   error             A=_27875_ (old D)
  spare_c07_nor2_0  error             drives u_regs.response_error/D
  spare_c06_nand2_0..3, spare_c06_oai22_0, spare_c06_nor2_1
                    decode            cfg_address_q[0..11] QN nets
  spare_c07_nor2_2  valid and write   _06123_ (cfg_valid_q QN), _06124_ (cfg_write_q QN)
  spare_c07_inv_2   data bit 0        _01343_ (cfg_data_q[0] QN)

The other 20 connect only among the patch nets (``eco_monitor_*``).

.. image:: irl_pipe_monitor_eco.png
   :width: 720
   :alt: used spares of clusters 6 and 7 in red and every rerouted net in yellow

The used spares of clusters 6 (west) and 7 (east) in red, the other spares in cyan, and every
rerouted net in yellow, drawn by ``make eco-picture`` from the ECO run 1 DEF.

Routing and frozen
------------------

The changed nets lose their wires and are routed with every other net held as special wiring,
then made ordinary again. The router and a check of the whole layout afterwards found no
marker at either level. Sign-off's ``[frozen]`` compares each final DEF with release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irl_pipe``
     - ``irl_top``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 62
     - 8
   * - base layers, clock tree, pins, outline
     - 0 changes
     - 0 changes
   * - metal and via layers changed (``make eco-masks``)
     - M1 to M6, V1 to V5
     - M1 to M4, V1 to V3

The partition's tapped nets had wires on M5 and M6, and routing them again changes those
masks. The chip's masks from V6 up hold, and both configurations list them in ``[frozen]``
``layers``, which pass with 0 changes. The 62 partition nets are the 33 new ones, 24 tapped or
cut, the four tie nets of clusters 6 and 7, and the removed read data net. The top's 8 are the four
revision bits' tie nets and their partners'.

The monitor register takes the scan link nearest to it, 0.9 um away: the scan input of
``u_verdict.g_count[1].u_count.value[10]`` now comes from the monitor register, and the
monitor register takes the old link and that flop's scan enable. Partition chain 3 grows to
800 flops, the others hold 798 or 799, 0.13% at most from their mean. The spare flop was
already on the clock tree, so no clock net changed.

Timing
------

Every mode closes at SS and FF with the same worst slacks as release 1.1, since no path
through the patch is the worst (``make eco-paths``, flow timing on OpenROAD's extraction).

.. list-table::
   :header-rows: 1

   * - Path
     - SS release 1.1
     - SS release 1.2
     - FF release 1.1
     - FF release 1.2
   * - ``agg_grant_q`` to ``verdict_allow``, setup
     - +509.1 ps
     - +434.0 ps
     - +661.5 ps
     - +626.6 ps
   * - ``agg_grant_q`` to ``verdict_allow``, hold
     - +131.9 ps
     - +165.6 ps
     - +57.6 ps
     - +76.5 ps
   * - worst setup through the patch
     -
     - +109.9 ps, ``cfg_valid_q`` to ``response_error``
     -
     - +450.9 ps, ``cfg_address_q[10]`` to ``response_data[0]``
   * - worst hold through the patch
     -
     - +96.7 ps, ``valid_q[12]`` to ``verdict_allow``
     -
     - +44.2 ps, ``valid_q[12]`` to ``verdict_allow``
   * - monitor register's scan input, hold
     -
     - +86.2 ps
     -
     - +34.7 ps
   * - partition worst setup at SS, hold at FF (sign-off)
     - +17.3 ps
     - +17.3 ps
     - +13.4 ps
     - +13.4 ps

No hold or slew repair was needed, so no spare buffer is used. A first gate table put the read
data term after the old NOR2 and its inverter in a cluster 27 um away and missed setup by
22.9 ps at SS. Moving the term into the NOR2's stage through the OAI22, placing each term's
gates by the register they feed and cutting the monitor register's load path from twelve gate
levels to seven gave the figures above.

The partition's clock insertion delay from its release 1.2 views, as the top's clock report
reads it, is 208.8 to 209.0 ps at SS against 208.7 to 208.9 ps in release 1.1, and 115.8 to
115.9 ps at FF as before, within 0.1 ps. At the top the partition's new views and GDS go in
unchanged in shape. Top setup at SS is 0.0 ps where the lockup latch borrows, hold at FF
+10.2 ps, flat timing +13.6 ps setup at SS (release 1.1: +13.7 ps) and +5.7 ps hold at FF, and
the port-register skew 26.1 ps at SS and 11.3 ps at FF, so no boundary path needed a top spare.

Sign-off's whole runs of the changed configurations gave release 1.1's figures again. ECO run
1 of the partition: setup +17.3 ps at SS and hold +13.4 ps at FF in every mode, VDD drop 0.384%
at ``sram_clock_buffer_4`` (97.0, 32.1) um and VSS 0.279%, power 83.0 mW, mutants 25 of 30 and 18
of 20. Its verdict read FAIL on the mutant bar alone, because ``signoff/pending`` had no row
for the new configuration, which is added now. Top ECO run 1: setup 0.0 ps at SS where the
lockup latch borrows, hold +10.2 ps at FF, drop 1.13%, clock skew 43.1 ps, port skew 36.2 ps,
latency 566 ps, power 672.0 mW, mutants 27 of 30 and 17 of 20. It failed ``levels``, which found
no run of the changed partition, since that run lands under the configuration's name; the top's
configuration now names its report, and ``levels`` then reads it as open on the pending row.

Checks
------

``make eco-checks`` runs every project check of ``make signoff`` on the changed layouts and
netlists. ``spare-check`` counts 33 used and 351 unused partition spares and 288 unused top
spares, checks the unused ones as before and each used one against the change's list, and
fails on a copy where ``spare_c06_inv_0`` has its output open. ``revision-check`` reads ID
``0x1C1D0002`` and IDCODE ``0x21C1D001`` from the tie pairs, and fails on a copy where a
changed bit still hangs on its old cell. The testbench's monitor trials pass on the RTL and,
in the ``mbist`` runs of ``test-netlists`` and sign-off's gate simulation, on the final
netlists.
