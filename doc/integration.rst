==============================
ULCL slice integration notes
==============================

The slice ``ulcl`` is one flat hard block with a die of 428.328 x 287.010 um
(a core of 424.008 x 282.690 um inside a 2.16 um margin), placed between
session lookup on the west and egress encapsulation on the east. The outline
was fixed at RTL freeze, commit 35eb53c. Signals use M1 to M7 inside the
block, and M8 and M9 carry its power mesh, so you must not route top-level
signals over it on M8 or M9. The ports and their behaviour are specified in
the ULCL slice interface. The block is signed off in run release-1.7
(release 1.7, commit 5c2e809); what it leaves open is under Known limits.


Ports and budgets
=================

=====  ============================================  =====  ============================
Edge   Group                                         Pins   Budget outside the block
=====  ============================================  =====  ============================
West   ``hdr_in_*`` from session lookup              550    400 ps from ``core_clk``
East   ``hdr_out_*`` to egress encapsulation         553    500 ps from ``core_clk``
South  ``core_clk``, ``core_rst_n``, ``ctl_rst_n``,  39     400 ps from ``core_clk``,
       ``scan_en``, ``scan_in``, ``scan_out``,              ``ctl_rst_out_n`` 400 ps
       ``ctl_irq``, ``ctl_clk_out``,                        from ``ctl_clk``
       ``ctl_rst_out_n``
South  ``s_axi_*`` to the AXI4-Lite master           106    1,000 ps each way from
                                                            ``ctl_clk_out`` at its pin
=====  ============================================  =====  ============================

The budget is the time that the top level may use outside the pin. For the west
group, the path from the launching register in session lookup to the block pin
must fit in 400 ps of the 1.0 ns period. For the east group, the path from the
pin to the capturing register in egress, with its setup, must fit in 500 ps.
The minimum delays are 0 ps. The ``core_clk`` budgets count from the mean
arrival of ``core_clk`` at the block's registers, not from the clock pin, so
you must clock the registers on the other side of these ports in step with that
arrival (given under Clock arrivals). The budget of ``ctl_rst_out_n`` counts
from the mean arrival of ``ctl_clk`` at the control registers, to which
``ctl_clk_out`` is balanced.

Inside the block every input reaches a register through a small amount of
logic, and every output comes from a register, through at most a one-hot
select of registers (``hdr_out_*``) or a gate with the control reset
(AXI4-Lite ready and valid, ``ctl_rst_out_n``). Each port is specified with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. In the ``shift`` mode every port
has 400 ps against ``core_clk`` at 10 ns.


Pin order
=========

The pin order below is offered to the chip top and has not yet been accepted.
The exact coordinates of every pin are in the pin table delivered with the
block (``make pin-table``, committed as doc/pin_table.txt from the final
database of run release-1.7, the same pins as release-1.3's). Both header
edges have the same order from south to north, so session lookup and egress
can route to the block without crossings:

=====  ================================================================
Edge   Order
=====  ================================================================
West   south to north: ``hdr_in_data`` bits 0 to 255, ``hdr_in_ctx``,
       ``hdr_in_meta`` bits 0 to 11, ``hdr_in_valid``, ``hdr_in_last``,
       ``hdr_in_ready``, ``hdr_in_meta`` bits 12 to 23, ``hdr_in_data``
       bits 256 to 511
East   south to north: ``hdr_out_data`` bits 0 to 255,
       ``hdr_out_branch``, ``hdr_out_delta``, ``hdr_out_meta`` bits 0 to
       11, ``hdr_out_valid``, ``hdr_out_last``, ``hdr_out_ready``,
       ``hdr_out_meta`` bits 12 to 23, ``hdr_out_data`` bits 256 to 511
South  west to east: ``scan_in``, ``scan_en``, ``core_rst_n``,
       ``ctl_rst_n``, ``core_clk``, ``ctl_clk_out``, ``ctl_rst_out_n``,
       ``ctl_irq``, the AXI4-Lite channels (AW, W, B, AR, R, each valid
       and ready first), ``scan_out``
=====  ================================================================

Buses are placed lowest bit first. The handshakes sit at the middle of the
west and east edges because they steer both halves of the data bus inside the
block. Each edge's pins are spread evenly over its span and centred on the
48 nm routing tracks of their layer:

=====  =====  =====================================  ============
Edge   Layer  Span (um from the die's lower left)    Pitch (um)
=====  =====  =====================================  ============
West   M4     y 12.16 to 274.85                      about 0.478
East   M4     y 12.16 to 274.85                      about 0.475
South  M5     x 221.52 to 380.92                     about 1.10
=====  =====  =====================================  ============

The west and east spans keep 10 um clear of the corners. The south window
lies between the last prefix bank pair and the hold SRAM column. Each pin is
a 0.084 x 0.024 um shape on the die edge (0.024 x 0.084 um on the south
edge). The north edge has no pins.


Control clock
=============

The AXI4-Lite master must run on ``ctl_clk_out``, a 500 MHz clock forwarded
from the block's own divider. It is ``core_clk`` with every second pulse
removed by a clock gate, so its rising edges coincide with ``core_clk`` rising
edges, and it is high for one ``core_clk`` high phase in each 2.0 ns period.
Use only its rising edge. The AXI4-Lite budgets count from that pin, so do not
re-time the bus on ``core_clk``. The master may use 1,000 ps from a
``ctl_clk_out`` edge at the pin to deliver an input to the block pin, and the
block delivers its outputs within 1,000 ps of that edge.

In run release-1.7 ``ctl_clk_out`` leaves its pin 274.1 ps after ``core_clk``
at SS (211.4 ps at TT, 177.3 ps at FF), and the ``ctl_clk`` registers are
clocked at 305.9 ps on average at SS (248.0 ps at TT, 218.0 ps at FF).

``ctl_clk_out`` stops while a core reset is in effect and restarts two
``core_clk`` edges after the reset ends. In the ``shift`` mode ``scan_en``
opens the divider gate, so ``ctl_clk_out`` is ``core_clk`` itself.


Reset rules
===========

* ``core_rst_n`` and ``ctl_rst_n`` are synchronous to ``core_clk`` and active
  low. Drive them from registers on ``core_clk``, because the block samples
  them without a synchronizer.
* A core reset resets the whole block, including the control domain. A pulse
  of any length is stretched to at least 8 cycles inside the block. Counted
  from the first edge that samples ``core_rst_n`` high, the first beat 0 can
  be accepted 11 edges later and the first AXI4-Lite handshake can complete
  16 edges later.
* ``ctl_rst_out_n`` is the synchronous reset for the master. Use it, because
  the master cannot take a reset while its clock is stopped. It falls on the
  ``core_clk`` edge after a reset is sampled, is held low from the next
  ``ctl_clk_out`` edge by a ``ctl_clk`` register, and rises on the same edge
  as the block's AXI4-Lite ready outputs are enabled. After a core reset it is
  low through the whole reset, also at power-up, and the master sees at least
  three reset edges once the clock restarts. After a control reset of any
  length it stays low for at least three ``ctl_clk_out`` rising edges after
  ``ctl_rst_n`` is released.
* A core reset can end the output between beat 0 and beat 1 of a header. The
  downstream unit must discard a beat 0 that is not followed by its beat 1,
  or take the same reset.
* The tables keep their contents through either reset. Software loads them
  after power-up.

The exact edges are given in the ULCL slice interface, section Resets.


Downstream continuation
=======================

The block rewrites only the 128-byte window. The outer header changes length
by d bytes, reported on ``hdr_out_delta`` as two's complement. Egress must
continue the packet after the window at original byte 128 - max(d, 0), and
must take only output bytes 0 to 128 + min(d, 0) - 1 from the window. When the
header grows, the last d bytes of the input window are taken again from the
packet. When it shrinks, the last -d bytes of the output window are zero and
are not part of the packet. Growth is at most 28 bytes and shrink at most 64
bytes. A header outside that range is dropped and counted in DROP_REACH.


Power
=====

The block power pins, VDD and VSS, are the block's M9 straps (20 of each in
run release-1.7). Connect them from the top-level mesh over the whole block, not at
its edges only, because the block's IR drop is judged with every M9 pin held
at the supply.

The grid is a mesh with a VDD and VSS pair of straps per pitch on each layer:

==============  ==========  ============  ==========  ===============================
Layer           Width (um)  Spacing (um)  Pitch (um)  Use
==============  ==========  ============  ==========  ===============================
M1, M2          0.018                     0.54        rails on every cell row
M5              0.12        0.072         5.4         straps, every cell within
                                                      2.7 um of a via stack
M6              0.288       0.096         10.8        straps
M7              0.544       0.128         21.6        straps
M8              1.6         0.4           21.6        mesh
M9              1.6         0.4           21.6        mesh and block pins
M5 over SRAMs   0.12        0.072         5.4         macro grid from the SRAMs' M4
                                                      rails up to M7
==============  ==========  ============  ==========  ===============================

The specification limits static IR drop to 3% per rail, and the drop of the
top-level grid adds to the drop inside the block. The block is planned to take
at most 2% from its M9 pins to the farthest cell, which leaves 1% for the
top-level grid from the supply to those pins. The block drop in run
release-1.7 is 1.73% on VDD and 1.86% on VSS, on the final database with
the workload's activity (sign-off ``ir``), within the 2% planned for the
block (release 1.3 had 2.15% on VSS). The IR
assumption for the macros is 5 mW for each ``fakeram7_2048x39`` and 3 mW for
each other macro, 87 mW in all, 45 mW of it along the trie row at the top of
the block.


Hand-off views
==============

``make views`` writes the hand-off views of the final database into the build
folder, and ``make check-views`` reads every one of them back.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          the routed block with fill
LEF          abstract of the block: outline, pins and routing obstructions
Liberty      timing model of the block in the ``func`` mode at SS, TT and FF
Netlist      the final netlist, once with and once without the physical-only
             cells
SPEF         extracted parasitics, one file per corner
SDC          the block constraints, one file per mode (``func``, ``shift``)
===========  ==================================================================

The Liberty models give every AXI4-Lite arc against ``core_clk``: setup and
hold at the inputs, clock to output at the outputs. This is a limit of the
tool's model writer (``write_timing_model`` in OpenSTA), which relates model
arcs only to clocks defined on input ports of the block. ``ctl_clk`` is
generated inside the block on the divider's clock gate, so the models are
written with ``ctl_clk`` and ``ctl_clk_out`` replaced by ``core_clk`` and with
the AXI4-Lite budgets of the functional mode kept. The AXI4-Lite master still
runs on ``ctl_clk_out``.

In the models ``ctl_clk_out`` is an output with an arc from ``core_clk``
(266 ps to its rising edge at SS with a 5.76 fF load in run release-1.7), not a clock. You must
define it as a generated clock at the block pin, divided by 2 from
``core_clk`` with edges 1, 2 and 5, and time the AXI4-Lite paths over two
``core_clk`` cycles. The block samples its
AXI4-Lite inputs and launches its outputs only on the ``core_clk`` edges at
which ``ctl_clk_out`` rises, while the model's arcs hold at every
``core_clk`` edge. Without the multicycle paths the timer checks a transfer
from the master against the ``core_clk`` edge 1.0 ns after its launch instead
of 2.0 ns. For an instance ``u_ulcl`` and a top-level clock ``core_clk``:

.. code-block:: tcl

   create_generated_clock -name ctl_clk_out -source [get_pins u_ulcl/core_clk] \
     -edges {1 2 5} [get_pins u_ulcl/ctl_clk_out]
   set_multicycle_path -setup -end 2 -from [get_clocks ctl_clk_out] -to [get_clocks core_clk]
   set_multicycle_path -hold -end 1 -from [get_clocks ctl_clk_out] -to [get_clocks core_clk]
   set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks ctl_clk_out]
   set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks ctl_clk_out]

If other paths cross between the two clocks at your level, limit these
multicycle paths to the block's ``s_axi_*`` and ``ctl_rst_out_n`` pins.

The routed database with the scripts that rebuild it, the pin table, the clock
arrivals and the power figures below complete the hand-off. Scan has 16 chains
on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched after placement and
shifted at 100 MHz with ``scan_en`` high. The chain order is in the scan
report of the placed design.


Clock arrivals
==============

These are the arrivals of ``core_clk`` in run release-1.7 (release 1.7,
commit 5c2e809), in ps after the edge at the ``core_clk`` pin, from ``make
clock-report`` on the final database with its extraction (table written by
scripts/arrival_table.py from that report). Each SRAM arrival is its clock
pin plus the macro's own clock latency, which is zero for all three macros,
because their views give none. The latest core sink is at 328.9 ps at SS
(265.1 ps at TT, 232.0 ps at FF), the earliest at 259.5 ps.

=======================================  =====  =====  =====
Sinks                                    SS     TT     FF
=======================================  =====  =====  =====
Flip-flops, mean                         289.8  232.0  202.0
Trie level 0                             285.3  230.7  201.7
Trie level 1                             286.2  225.5  192.8
Trie level 2                             285.8  231.2  202.3
Trie level 3                             260.6  208.4  181.3
Trie level 4                             261.8  210.1  182.5
Trie level 5                             261.3  209.1  182.2
Trie level 6                             284.1  226.1  195.5
Trie level 7                             285.3  224.2  192.5
Context                                  289.5  230.6  199.5
Prefix bank 0                            289.2  228.5  195.8
Prefix bank 1                            290.1  229.3  196.5
Prefix bank 2                            291.0  230.2  197.5
Prefix bank 3                            290.8  230.1  197.4
Prefix bank 4                            278.6  220.5  190.0
Prefix bank 5                            279.3  221.1  190.5
Prefix bank 6                            282.4  224.0  193.5
Prefix bank 7                            282.3  223.9  193.4
Template B0                              286.8  232.7  204.9
Template B1                              287.1  233.0  205.1
Hold H0                                  297.5  238.2  206.9
Hold H1                                  297.1  235.3  203.0
Hold H2                                  302.9  245.9  216.7
Hold H3                                  295.0  238.8  209.9
=======================================  =====  =====  =====

The SRAM latencies come from typical-only views, so the SRAM arrivals at SS
and FF are estimates.


Idle and full-load power
========================

In run release-1.7 the standard cells draw 6.771 mW idle and 51.335 mW at
full load, so idle power is 13.19% of full load, within the specification's
15% on cell power. The SRAM macros add 2.965 mW idle (the leakage of their
views) and 26.997 mW at full load, which the ratio leaves out. Both figures
are at the TT corner, with the parasitics extracted from the final database
(the fix round's), and come from ``make idle-power``. Their activity is a
simulation of the final netlist in two bench runs: ``+test=idle`` (2,000
cycles with the clocks running and no header or register access) and
``+test=workload`` (400 headers back to back during table writes, from the
first header offered to the last beat taken). The sign-off power check of
the same run gives 167.8 mW at TT for the workload run, 115.8 mW of it in
the SRAMs, whose power is only what their views state, so the SRAM figures
are estimates.


Known limits
============

* The scan outputs are not buffered to the 5 fF output load of the
  constraints: ``scan_out[3]``, ``scan_out[1]`` and ``scan_out[0]`` have
  0.414, 0.378 and 0.320 ns of slew at SS in run release-1.3 (not read
  again in release 1.7, whose scan outputs are driven the same way). They are
  used while shifting at 100 MHz.
* The SRAM views are typical only. Every figure that rests on them at SS and
  FF is an estimate, among them the timing of paths through the SRAMs and the
  SRAM clock arrivals above.
* The pin order has not yet been accepted by the chip top.
* An IPv4 template must have a 20-byte header and an IPv6 template no
  extension header (ULCL slice interface, section Fields filled).
