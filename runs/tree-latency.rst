=======================
Clock tree for latency
=======================

Release 1.3 signs off with core insertion delay at 419.9 ps at SS against
the specification's 350 ps. These trials rebuild the ``core_clk`` tree for
latency first and judge each one at global route, as trials tree-12 to
tree-20 were (run record Clock tree redesign).

Cause
=====

In the tree of release 1.3 the clock passes ten stages between the pin and a
flip-flop. Six of them (the root, the centre buffer and four H-tree levels)
carry the clock about 440 um to a tile node, and a tap, the gate and two
buffer levels follow. The routed and extracted database of run release-1.4,
which built the same tree, gives these stage delays at SS:

==================================  =====  ==========  ===========  ========
Stage                               Cells  Cell (ps)   Box (um)     Fan-out
==================================  =====  ==========  ===========  ========
Root                                1      25.3        140          1
Centre buffer                       1      32.7        212          2
H-tree levels 1 to 4                2-13   26 to 39    56 to 153    1.6-2.5
Tap                                 33     31.7 mean   50           3.5
Gate clone                          83     25.4 mean   25           2.8
Middle buffer                       302    20.5 mean   10           2.1
Leaf buffer                         633    27.4 mean   16           25.5
==================================  =====  ==========  ===========  ========

Every ``BUFx24`` stage costs 25 to 40 ps whatever its load, because the cell
delay at SS is 24 ps at 23 fF and rises only 0.23 ps per fF (the kit's SS
table). The wire between stages added 5 to 35 ps. The trunk, 140 um at the
default width, had 13.5 ohm/um and 0.10 fF/um in that extraction. The cost
therefore lay in the number of stages, not in the wire.

Tree
====

The new tree (``flow/clock_tree_latency.tcl``) reaches every tile node along
the Manhattan shortest path from the pin and buffers by wire length. The
trunk runs straight north from the root to two band buffers on the pin's
column, each band half runs to the column buffers of its side, and each
column spine runs to a node buffer in the middle of each tile. Below the
node, a tile with six branch roots or fewer has no tap, each gate clone
takes at most 256 flip-flops and drives its leaves directly, and the macro
gates take one feed buffer. Early branches take up to four ``BUFx4`` pads.
The trunk, band and spines are on a rule of twice the width and spacing on
M6 and M7 in trials tree-24 to tree-29. Run release-1.5 found that width
against the kit's rules M6.W.3 and M7.W.3, which bar even multiples of the
minimum width, so the committed tree takes three times the width (trial
tree-30). From the pin to a flip-flop the tree has seven stages where a tap
is needed and six where it is not.

Trials
======

Each trial builds the tree with the flow's clock tree step on a placed
database and no timing repair, routes it globally in a session with the
flow's global route hook, and reads every sink at SS with the global-route
parasitics (``make tree-trial TREE_TCL=...``, scripts/tree_trial.sh). Tree-21
used the placement of release-1.4's build (3_place.odb of commit 3fe8150),
and every later trial the placement of e9d2b67, whose flow is release 1.3's.
The baseline row is release-1.4's own tree at global route, read the same way
from its ``4_cts.odb`` after the flow's post-tree repair.

The figures are in ps at SS. Latest, mean and earliest cover the flip-flop and
SRAM clock pins of ``core_clk``. The port window is the largest distance of a
register on a header port path from the mean of ``core_clk``, and of an
AXI4-Lite register from the mean of ``ctl_clk``. Slew is the worst at a sink
at SS, which bounds the TT figure that the sign-off command judges.

.. list-table:: Clock arrivals at global route, SS (ps)
   :header-rows: 1

   * - Trial
     - Tree
     - Latest
     - Mean
     - Earliest
     - Skew
     - Port window
     - Sink slew
     - Stages
   * - release-1.4
     - H-tree of release 1.3
     - 450.9
     - 410.5
     - 375.7
     - 75.2
     - 34.8, 19.9
     - 77.3
     - 10
   * - tree-21
     - H-tree buffered at the centre, a buffer per column pair and a buffer
       per pair of tiles, no middle level under the gates
     - 405.0
     - 366.1
     - 312.8
     - 92.2
     - 53.3, 22.1
     - 100.7
     - 7
   * - tree-22
     - two centre buffers, a column buffer per tile column and a node buffer
       per tile, nodes with six loads or fewer without taps
     - 387.8
     - 342.5
     - 285.3
     - 102.5
     - 47.6, 51.1
     - 156.6
     - 7
   * - tree-23
     - tree-22 with the band buffers on the pin's column, so the trunk runs
       straight north
     - 364.9
     - 324.5
     - 286.5
     - 78.4
     - 40.4, 37.5
     - 114.0
     - 7
   * - tree-24
     - tree-23 with the wide rule and leaves split by macro channel
     - 334.7
     - 290.9
     - 253.7
     - 81.0
     - 26.6, 18.4
     - 60.3
     - 7
   * - tree-25
     - tree-23 with the wide rule and leaves split until their box overlaps
       no macro
     - 323.6
     - 289.5
     - 253.8
     - 69.8
     - 28.1, 19.3
     - 58.6
     - 7
   * - tree-26
     - tree-25 with pads counted at 33 ps and a second round of pads
     - 320.2
     - 291.0
     - 254.5
     - 65.7
     - 29.1, 19.0
     - 58.3
     - 7

Tree-21 took three stages out but loaded the remaining ones: the centre
buffer drove 318 um of band and each buffer per pair of tiles drove ten
taps, 71 fF. At global route its band stage took 99 ps against 72 ps on
placement estimates. Tree-22 split the band between two buffers and gave
each tile a node. Its latest sink hung on a leaf whose 20 flip-flops lay on
both sides of the context macro, 156.6 ps of slew at global route, because
regions join a small channel to its neighbour across a macro. Tree-23 moved
the band buffers to the pin's column, which takes 29 um off the trunk and
the east half of the band, where most sinks are. Tree-24 put the trunk, band
and spines on the wide rule, which the global-route estimate counts (the
mean fell from 324.5 to 290.9 ps), and split leaves by macro channel. The
channel key changes at tile boundaries, so gates got up to 45 leaves and one
drove 71 fF with 121 ps of slew. Tree-25 splits a leaf only where its box
overlaps a macro, and keeps the gates at 13 leaves or fewer. Tree-26
answers a fault found in a review of tree-25: a ``BUFx4`` pad takes 31 to
37 ps at SS, not the 27 ps that the pad count assumed, so a branch 18 ps
ahead of the mean ended 17 ps behind it. Pads are now counted at 33 ps, and
a second round pads the branches still 18 ps ahead. The latest sink moved 3.4 ps earlier and the
spread fell from 69.8 to 65.7 ps.

The global route of tree-22 to tree-26 ended without overflow on every
layer after ten or eleven extra passes, with the wide rule kept on its seven
nets. Tree-21 was routed without the final congestion report.

Trials on placement estimates alone, without global route, also rejected a
buffer on the band for each half column (latest 372.2 ps, spread 114 ps),
since its spine then carried ten taps.

Trials with the post-tree repair (tree-27 to tree-29)
=====================================================

Run release-1.5 built tree-26 and missed setup on the gate enables after
routing (runs/release-1.5.rst). These trials keep the flow's post-tree
repair on (``TRIAL_REPAIR=1``) and also read the worst setup at SS on the
global-route parasitics. The baseline row is the tree of release 1.3 with
its repair, from the ``4_cts.odb`` of a build of e9d2b67, read the same way.

.. list-table:: Clock arrivals and setup at global route, SS (ps)
   :header-rows: 1

   * - Trial
     - Tree and repair
     - Latest
     - Mean
     - Skew
     - Port window
     - Worst setup
     - Total negative
   * - release-1.3 tree
     - H-tree, the flow's post-tree repair
     - 438.3
     - 402.5
     - 65.6
     - 24.8, 21.1
     - -95.1
     - -6,464
   * - tree-27
     - tree-26, ``repair_design`` added to the post-tree script before the
       timing repair
     - 317.5
     - 289.3
     - 63.5
     - 28.1, 19.0
     - -74.9
     - -907
   * - tree-28
     - tree-27 with each node of more than six taps split into node buffers
       of six taps at the taps' centroid
     - 333.7
     - 288.9
     - 77.6
     - 32.1, 19.9
     - -116.6
     - -15,958
   * - tree-29
     - tree-26 with ``repair_design`` at the end of the tree script
     - 316.4
     - 288.8
     - 62.1
     - 26.9, 18.8
     - -96.3
     - -1,853
   * - tree-30
     - tree-29 with three times the width on the wide rule
     - 311.9
     - 281.9
     - 70.0
     - 27.8, 18.9
     - -81.1
     - -6,778
   * - tree-31
     - tree-30 with a gate clone for each side of a macro in a region
     - not routed
     -
     -
     -
     -
     -
   * - tree-32
     - tree-30 with pads from 12 ps ahead of the mean (as committed)
     - 316.4
     - 285.9
     - 74.5 (flip-flops 57.9)
     - 23.8, 19.0
     - -79.7
     - -7,026
   * - tree-33
     - tree-32 with a clone split in two while the macros would cut its
       flip-flops into more than twelve leaves
     - 322.5
     - 285.7
     - 80.6 (flip-flops 64.4)
     - 27.7, 18.8
     - -67.3
     - -3,610

The worst setup of tree-27 is the counter path ``u_stats.headers_in[31]``
and input paths into the ingress, as in release 1.3 before its fix round,
and no gate enable is among the five worst endpoints. Tree-28 gave one
split node a feed box of 146 um, its tap 6c4 came 30 ps later, and the
table port's SRAM read paths missed by 117 ps, so it was not kept. Tree-29
moves the enable buffering into the tree script, so that release 1.3's flow
keeps its post-tree script. Its worst endpoints are egress data paths
(``u_egress.attr_read[12]``, ``header_delta[7]``), none a gate enable, and
its total negative slack is less than a third of the baseline's. Tree-30
answers the DRC markers of run release-1.5 with three times the width. The
global-route estimate credits the wider wire, so its figures are earlier
than the extraction will give, which credits no width (runs/release-1.5.rst,
section Partial checks of the routed database). Tree-31 split the gate clone
of every region whose flip-flops' box overlaps a macro, aiming at the latest
sinks of run release-1.5, and made 179 clones instead of 98 with 93 pads, so
it was stopped at the clock tree stage and not kept. Tree-32 pads every
branch from 12 ps ahead of the mean instead of 18 ps, which lifts the early
branches that the extraction of run release-1.5 put 30 to 32 ps ahead. The
total negative slack counts every endpoint, so it differs from the worst
endpoint by the spread of the violations.

Result and what was not checked
===============================

Tree-32 is the candidate for the next release (``flow/clock_tree_latency.tcl``
at this record's commit, ``CLOCK_TREE=latency``). At global route its latest
core sink is 316.4 ps at SS against the specification's 350 ps, its latest
control sink 304.7 ps against 420 ps, and the spread of its flip-flops
57.9 ps. The spread of all core sinks is 74.5 ps because the west SRAM
clock pins come 16 ps before the earliest flip-flop, on the wide band and
spine, whose width the global-route estimate credits and the extraction
does not. Its worst sink slew at SS is 63.6 ps, which bounds the TT figure
that the sign-off command judges against 60 ps only loosely (54.3 ps at TT
on release-1.5's routed database). It has 838 tree cells (release 1.3 had
1,048), 98 gate clones, 29 taps and 71 pads. The stages of its latest paths
are as in the plan's latency budget (section Clock tree), which traces
tree-26.

Run release-1.5 built tree-26 from a clean checkout and was stopped in the
ECO route (runs/release-1.5.rst). On its routed and extracted database the
latest core sink was 334.9 ps and the spread 81.2 ps, against 320.2 and
65.7 ps at global route, so the extraction moved the latest branches later
by up to 21 ps. Unlike the release 1.3 tree, whose extracted latest sink was
22.6 ps earlier than its global-route estimate (428.3 against 450.9 ps in
run release-1.4), the new tree's was 14.7 ps later. A spread of about 62 ps
at global route therefore leaves little margin to 80 ps after routing.

The latest sinks of release-1.5 hang under the extract clone of region 6c4,
whose 13 leaves lie on both sides of the context macro (gate net 60 um,
15 ps from its first to its last flip-flop). Tree-31 split every clone whose
box overlaps a macro and made too many. Tree-33 split a clone in two only
while the macros would cut its flip-flops into more than twelve leaves
(three clones of 13 and 14 leaves in tree-26). It made 101 clones and no
gate drove more than eleven leaves, but one half of the region 6c4 clone
looked early on placement estimates, took a pad of 41 ps, and became the
latest sink at global route (322.5 ps), so it was not kept. Without some
way to bring that region in, the next release run may miss 80 ps of skew
again by a few picoseconds.

These are global-route estimates at SS only. The port window and the sink
slew were not measured at TT or FF in a trial, and detailed routing with the
wide rule, idle power and the sign-off checks come from run release-1.5 on
tree-26 (section Partial checks of its record), not from tree-32.

ECO clock step on the routed extraction (trial clock-1)
=======================================================

Run release-1.5 showed that balancing on placement estimates leaves the
branches 7.5 ps (standard deviation) off their routed and extracted
arrivals, which is about the margin between a spread of 65 to 75 ps at
global route and the target of 80 ps. Commit 9f02f51 adds a first step
``clock`` to the ECO on the routed database (``flow/eco.tcl``,
``ulcl_clock_pads``): it reads every ``core_clk`` sink at SS on the base
database's extraction, and pads ahead of its CLK pin each clock gate whose
earliest sink comes more than 70 ps before the latest core sink (a
``BUFx4`` for every 33 ps outside that window, at most two, and none that
brings the gate's latest sink within 8 ps of the latest core sink).

Trial clock-1 ran that step alone (one OpenROAD session, 3 threads, 1 min
50 s) on the routed base database of run release-1.5 and its extraction
(``6_final.odb`` and ``6_final.spef`` of ebf96e3). Its log lines::

  ULCL ECO clock: 15465 core_clk sinks from 253.8 to 334.9 ps at SS, spread 81.2 ps
  ULCL ECO clock: u_trie_gate.u_icg_tile5c0                       28 sinks 261.3 to 266.4 ps, 1 pad(s)
  ULCL ECO clock: u_result_gate.u_icg_tile5c0                    185 sinks 254.2 to 260.2 ps, 1 pad(s)
  ULCL ECO clock: u_result_gate.u_icg_tile5c0_1                  185 sinks 255.5 to 265.7 ps, 1 pad(s)
  ULCL ECO clock: u_result_gate.u_icg_tile5c0_2                  185 sinks 253.8 to 258.8 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[0\].u_level.u_table.u_gate.u_icg         1 sinks 261.1 to 261.1 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[1\].u_level.u_table.u_gate.u_icg         1 sinks 255.0 to 255.0 ps, 1 pad(s)
  ULCL ECO clock: g_trie\[2\].u_level.u_table.u_gate.u_icg         1 sinks 261.9 to 261.9 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[0\].u_prefix.u_gate.u_icg    1 sinks 258.9 to 258.9 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[1\].u_prefix.u_gate.u_icg    1 sinks 259.9 to 259.9 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[2\].u_prefix.u_gate.u_icg    1 sinks 261.3 to 261.3 ps, 1 pad(s)
  ULCL ECO clock: u_source_match.g_bank\[3\].u_prefix.u_gate.u_icg    1 sinks 261.0 to 261.0 ps, 1 pad(s)
  ULCL ECO clock: u_extract_gate.u_icg_tile6c3                    50 sinks 263.9 to 270.9 ps, 1 pad(s)
  ULCL ECO clock: u_egress.u_attr_gate.u_icg_tile14c2            214 sinks 262.1 to 274.1 ps, 1 pad(s)
  ULCL ECO clock: u_egress.u_attr_gate.u_icg_tile10c2            198 sinks 264.4 to 271.8 ps, 1 pad(s)
  ULCL ECO clock: 14 pads ahead of 14 clock gates
  ULCL ECO clock: after the pads (their nets without parasitics), core_clk sinks from 262.5 to 334.9 ps at SS, spread 72.5 ps

The 14 pads were legalized with at most 0.9 um of displacement, and the step
unrouted 12 nets and listed 358 beside them for the ECO route. The figure
after the pads reads the changed nets by their pins alone, so it is an
estimate: the routed figure comes from the release run that follows. The
latest sink (334.9 ps, the extract clone of region 6c4) is not moved by the
step, and the earliest ungated register (266.5 ps) cannot be, which bounds
what the step can reach at about 68 ps.
