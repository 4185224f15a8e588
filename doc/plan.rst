===============================
ULCL slice design specification
===============================

The ULCL slice is the uplink classifier and branching point of the edge UPF
chip. It takes GTP-U headers from session lookup on the west, finds the branch
of each one from the inner destination address and, for multihomed sessions,
the inner source prefix, and sends the header on to egress encapsulation on the
east with the outer header of that branch. The block is one flat level,
``ulcl``, built on the ASAP7 PDK with a 1.0 GHz core clock. Synthesis gives
85,284 cells (runs place-1 and place-2), and about 86,000 after the changes
to the issue path (runs place-3 to place-5). Both counts include the 23 SRAM
macros and the 29 clock gates of the RTL at the time, which had neither the
forwarding gate of ``ctl_clk_out`` nor the hold stage gate (section Clock
gates).

You will find the ports, formats, registers and reset outcomes in the ULCL
slice interface.

Names
=====

The names below are used by the constraints and the sign-off limits, so they
must not change.

=========================  ====================================================
Item                       Name
=========================  ====================================================
Level and top module       ``ulcl``
Clocks                     ``core_clk`` (port, 1.0 ns), ``ctl_clk`` (generated,
                           2.0 ns), ``ctl_clk_out`` (forwarded, 2.0 ns)
Modes                      ``func``, ``shift`` (scan shift, ``core_clk`` at
                           10 ns)
Resets                     ``core_rst_n``, ``ctl_rst_n``, both synchronous and
                           active low
Shift reach parameter      ``SHIFT_REACH`` in ``ulcl_pkg``, planned at 64 bytes
=========================  ====================================================


Data flow
=========

A header is a 128-byte window from the start of the outer IP header, sent in
two 512-bit beats. The block works in slots of two ``core_clk`` cycles. A
free-running phase bit on the ungated clock marks the even edges. Beat 0 is
accepted only on an even edge (E0) and beat 1 only on the following odd edge
(E1), so a sender that keeps ``hdr_in_valid`` asserted delivers one header per
slot. Because every header enters on the same phase, each SRAM access of a
header falls on a fixed phase of the slot. Each SRAM is read by lookups on one
phase only, and the table port writes and reads it on the other phase, so table
traffic never takes a cycle from a lookup and the throughput of one header per
slot holds during table writes.

If beat 1 does not arrive on the odd edge after beat 0, beat 0 and its context
are held and the header completes on a later odd edge. The latency bound is
stated for a sender without such gaps.

The table below gives the planned stage of each edge, counted from the edge
that accepts beat 0.

=======  ==================================================  =================
Edge     Work                                                Unit
=======  ==================================================  =================
E0       beat 0, context and metadata registered             ``ingress``
E1       beat 1 registered, header gets its hold slot,       ``ingress``,
         context table address captured (odd edge)           ``source_match``
E2       context entry registered, prefix bank address       ``source_match``
         captured (bank = context bits 10:8, even edge)
E2       outer IP, UDP and GTP-U fixed header checked        ``extract``
E3       prefix word selected from 8 banks and registered    ``source_match``
E3       extension header chain walked                       ``extract``
E3+      hold buffer write on an odd edge, through a         ``ingress``
         register stage, any odd edge before E14
E4       inner header found, key, source /64, inner length   ``extract``
         and ``L_old`` registered
E5       source /64 compared with both prefixes, result      ``source_match``,
         registered by trie level 0                          ``trie_level``
E5..E12  trie level k address captured at E(5+k)             ``trie_level`` x 8
E5       lengths and metadata written to the result store    ``result_store``
E13      branch and drop reason written to the result store  ``decide``,
         (trie level 7's drop code at E14)                   ``result_store``
E14      issue from the head registers: template and hold    ``egress``
         read addresses captured (even edge), displacement,
         reach check and delta registered from the
         attribute entry read on this edge
E15      template word, hold word and template lane parity   ``egress``,
         registered, first shifter stages                    ``rewrite``
E16      last shifter stages, template merge, length and     ``rewrite``,
         checksum fields, output queue written unless the    ``egress``
         template parity drops the header, drop registered
E17      beat 0 transferred on ``hdr_out``                   ``rewrite``
E18      beat 1 transferred on ``hdr_out``                   ``rewrite``
=======  ==================================================  =================

Latency from beat 0 in to the last beat out is 18 cycles against the
specification's bound of 19. The spare cycle can only be spent after the SRAM
reads of E14 (in ``rewrite``, where the shifter's crossing wires are the known
risk). A stage added before E14 would move every later SRAM access to the other
phase of the slot, where the table port writes, so the trie, template and hold
reads would collide with table traffic. The spare cycle is spent only with a
reason taken from a timing report.

Each SRAM's read data is registered on the first edge after the read, because
the table port may access the macro on the next edge and change its output. The
trie is the one exception: level k's read data passes through the address
select straight into level k+1's address, and the longest-match carry is
registered at every level.

A lookup never stalls. Back-pressure from ``hdr_out_ready`` stops the issue
side only. Headers then wait in the hold buffer (64 entries), and the results of
up to 64 headers wait in the result store, a flip-flop array indexed by the hold
slot. ``hdr_in_ready`` falls when the hold buffer has no free entry for a header
that could still arrive. The egress issues a header only when a registered count
of free output places covers every beat already issued plus two. The output is
a queue of three headers, six beat places in all. This is what one issue per
slot needs with three edges from issue to the queue write and the port's ready
registered once.

The queue has no separate port register. ``hdr_out_data``, ``hdr_out_meta``,
``hdr_out_branch`` and ``hdr_out_delta`` are a one-hot AND-OR select of the
queue registers, and every 16-bit lane has its own copy of the select register,
so that a select drives 16 gates and the path to the east pins needs no buffer
tree. ``hdr_out_valid`` and ``hdr_out_last`` are registers. ``hdr_out_ready``
moves only the read select, the beat count and the valid and last flags,
never the beat registers, because it arrives 500 ps into the cycle.

The issue path starts from registers. The result store keeps the ready flag,
branch and drop code of the head slot in registers, loaded for the next head
with a bypass from the decision write of the same edge. The drop code of trie
level 7 carries the parity check of that level's read data, so it is held one
edge and written into the store at E14, with a bypass for the head.


Units
=====

SRAMs, clock gates and the clock divider sit behind wrappers. The cell counts
below are the planning estimates. The synthesized design is much larger, as
explained after the table, and the outline is derived from the synthesized
area.

==================  =========================================================  ========
Unit                Function                                                   Cells
==================  =========================================================  ========
``ingress``         beat registers, framing check, slot phase, admission       3,000
                    against hold buffer occupancy, hold buffer write
``extract``         outer IPv4 or IPv6, UDP port 2152, GTP-U with optional     6,000
                    fields and up to four extension headers, inner header.
                    Every offset is a multiple of 4 bytes, so each field
                    select is a 32-way word multiplexer
``trie_level`` x 8  address select, key byte staging, longest-match carry,     2,000
                    entry parity
``source_match``    context read, prefix bank read and 8-way select, /64       2,500
                    compare
``decide``,         destination match, then source prefix match, else          8,500
``result_store``    central branch, drop reasons, 64 results, head registers
``egress``          issue against output credit, hold and template reads,      2,500
                    template attribute copy
``rewrite``         outer header from the template, lengths, IPv4 checksum,    15,000
                    shifter, three-header output queue
``ctl_regs``,       AXI4-Lite slave on ``ctl_clk``, table word staging,        4,000
``table_port``      core-side write and readback engine on the idle phase
``stats``           counters by reason, parity status, interrupt               1,000
``reset_ctrl``,     reset sampling and sequencing, ``ctl_clk`` divider,        300
``clock_div``,      per-macro clock gates
wrappers
Total                                                                          44,800
==================  =========================================================  ========

The estimate counted logic and missed the storage. The result store, the
output queue, the template attribute copy and the table staging and commit
registers are wide flip-flop arrays, and the ASAP7 library has no flip-flop
with an enable, so every register that holds its value also costs a
multiplexer. This is why synthesis gives about 86,000 cells (runs place-3 to
place-5) against the estimate of 45,000.

The rewrite moves the inner bytes by the displacement ``d = L_new - L_old``.
Every header length involved is a multiple of 4 bytes, so ``d`` is too and the
shifter works on 32-bit words. A template holds at most 64 bytes and the
shortest outer header that parses is 36 bytes (IPv4, UDP and GTP-U), so growth
never exceeds 28 bytes whatever the reach. ``SHIFT_REACH`` therefore bounds the
shrink only, and the shifter covers ``-SHIFT_REACH <= d <= min(SHIFT_REACH,
28)``. At 64 no valid header is lost: the longest outer header with an inner
header inside the window is 108 bytes and the shortest template with the QFI
extension is 44 bytes, which gives d = -64. The specification accepts a reach
from 48 to 96 after trial synthesis.

Trial synthesis of the full design with the same flow gave 84,221 cells at a
reach of 48, 86,225 at 64 and 86,206 at 96, macros and clock gates included
(runs synth-48, synth-64 and synth-96). No value in the accepted range brings
the design near the specification's estimate of 48,000 cells. The word
shifter is small next to the storage listed above, so a reach of 48 saves
2,004 cells (2.3%), and it would drop valid headers whose outer header
shrinks by more than 48 bytes (the case of DR-9 in the ULCL slice design
review).
``SHIFT_REACH`` therefore stays at 64, the smallest reach that loses no valid
header.

The trie has eight levels of stride 8. Each level's table holds 8 nodes of 256
entries, addressed by ``{node, key byte}``. Level 0's node is 0 for an inner
IPv4 header and 1 for IPv6. IPv4 resolves in levels 0 to 3 and passes through
levels 4 to 7 without reads, so both families have the same latency.

The context table holds, for each 11-bit context, the multihomed flag, the
local and central branch, and the parity of the context's 128-bit prefix word,
which has no spare bit of its own. A context commit writes the context entry
and the prefix word in the order in which a lookup reads them. The template
length and the checksum of its fixed IPv4 fields are kept in a flip-flop copy
written on the same odd edge as both template macros. The displacement, reach
check and delta are registered at the issue edge E14 from the attribute entry
that is read on that edge, together with the macros, so a header never pairs
one template version with another version's length. The length reaches the
displacement through its own select on the head branch. This keeps the table
port's address multiplexer off the path, and it reads the same entry because
the table port never addresses the template on an issue edge. The template
lane parity is registered at E15, and a parity drop cancels the queue write at
E16. Every drop, whatever its reason, is registered at E16, and the drop counters
count it from that register.

The table port copies the target and the staged word into core-side registers
before its first write, so a commit either completes or never starts, whatever
reset arrives. The template checksum and lane parity are computed from that
copy in the cycle after it is loaded, one edge before the earliest template
write. A prefix word read back is registered by the prefix banks on the edge
after the read and taken by the table port one edge later, so the long wire to
the table port starts from a register.


Memories
========

Sizes are from the macro abstracts of the PDK. Read phase is the phase of
lookup reads, and the table port uses the other phase.

=============  ====================  =====  ==============  ================  =================================
Group          Macro                 Count  Size (um)       Read phase        Use
=============  ====================  =====  ==============  ================  =================================
Trie L0..L7    ``fakeram7_2048x39``  8      20.33 x 166.6   odd for even k,   child node and longest match so
                                                            even for odd k    far
Context        ``fakeram7_2048x39``  1      20.33 x 166.6   odd (E1)          branches, multihomed flag,
                                                                              prefix parity
Prefix P0..P7  ``fakeram_256x128``   8      16.72 x 84.0    even (E2)         local and central /64 of each
                                                                              context
Template       ``fakeram7_64x256``   2      33.25 x 46.8    even (E14)        outer header bytes 0..31 and
B0, B1                                                                        32..63 of each branch
Hold H0..H3    ``fakeram7_64x256``   4      33.25 x 46.8    write odd,        one 1024-bit header window
                                                            read even (E14)   each entry
=============  ====================  =====  ==============  ================  =================================

The macro area is 9 x 3,387.0 + 8 x 1,404.5 + 6 x 1,556.1 = 51,055 um2.

Every macro has its pins on one edge (M4, west in R0). The views are typical
only, so sign-off derates them by 10%: the 218 ps access time becomes 240 ps
late and 196 ps early, and the 50 ps setup and hold of every input become
55 ps. Timing figures that rest on these views are estimates. The views charge
clock pin energy on every edge whether or not ``ce_in`` is high, about 2.7 mW
per macro at 1 GHz, so every macro clock passes through its own clock gate,
enabled in cycles in which a lookup or the table port accesses the macro. No
other gate sits above a macro gate. The PDK ships no simulation model for
``fakeram7_64x256``, so the project keeps its own with the same ports.


Clocks, resets and test
=======================

Clock gates
-----------

``core_clk`` enters in the south pin window. The RTL has 32 clock gates,
each on ``core_clk`` at the root of its branch, and every one takes
``scan_en`` on its test enable.

================================  =====  ==================================  ==============================  ==============
Gate                              Count  Clocks                              Enable                          ``gate_force``
================================  =====  ==================================  ==============================  ==============
``u_extract_gate``                1      ``extract``, ``source_match``       ``busy`` of both units          yes
``u_trie_gate``                   1      ``trie_level`` x 8                  ``busy`` of any level           yes
``u_result_gate``                 1      ``result_store``                    ``busy``                        yes
``u_egress_gate``                 1      ``egress``, ``rewrite`` with the    ``busy`` of ``egress``, which   yes
                                         output queue                        includes the output queue
``u_hold_stage_gate``             1      ``hold_wdata`` (1,024) and          ``hdr_valid_s1``                no
                                         ``hold_waddr`` (6) in ``ingress``
``u_egress.u_attr_gate``          1      template attribute copy             template write                  yes
``u_table_port.u_word_gate``      1      command word ``tp_wdata`` (512)     command copy, attribute sums,   no
                                         and ``tp_template_attr`` (34)       readback captures
``u_clock_div.u_gate``            1      ``ctl_clk`` registers               divider toggle                  no
``u_clock_div.u_out_gate``        1      ``ctl_clk_out``                     divider toggle                  no
``u_gate`` of each SRAM wrapper   23     one SRAM each                       lookup or table port access     no
================================  =====  ==================================  ==============================  ==============

The four pipeline gates (extract, trie, result and egress) stop the registers
that hold no header. Each is enabled from registered state, the ``busy``
output of its units, which stays high until every valid bit in the group has
been cleared by an edge.

The hold stage gate clocks the register that carries the hold buffer write
across the die, 1,030 flip-flops in all. Its enable ``hdr_valid_s1`` is high
for one cycle per header, so the register loads at E2, and the hold macros
take it at E3, the edge that ``hold_write`` marks. The gate takes the ungated
flip-flops from 3,120 to 2,090.

The gate was added for idle power. Before this gate, in run release-1.0, the
block drew 12.591 mW idle against 82.286 mW at full load, 15.30% against the
specification's limit of 15%. Of the idle figure, 4.39 mW went to flip-flop
clock pins and 3.65 mW to the leaf buffers of the ungated branches, and the
staging register was a third of the ungated flip-flops.

The table port's word gate clocks the command word, which a command copy
loads, the cycle after it completes with the template sums, and each readback
capture refills. It takes 546 more flip-flops off the ungated clock, a quarter
of those left, because idle power is judged on standard cells alone, and the
ungated flip-flops' clock pins and leaf buffers are most of it. The word has no
reset, so the gate is not forced.

The slot phase, admission, ``hdr_in_ready``, the beat registers, the table
port's control, the counters and the reset logic stay on the ungated clock,
because an enable taken from ``hdr_in_valid`` arrives 400 ps into the cycle
and cannot reach a gate in time.

No path from the root to a sink passes more than one clock gate, because each
gate costs about 60 ps at SS of the 350 ps insertion budget.

During core reset and for 2 cycles after it, ``gate_force`` holds the four
pipeline gates and the template copy gate open. Without it the gated registers
would miss the synchronous reset, because their enables come from the same
registers that the reset clears. The hold stage gate is not forced, because
its flip-flops have no reset and are read only in the cycle that
``hold_write`` marks. The macro gates are not forced either, so a reset never
writes a table.

Control clock
-------------

``ctl_clk`` is ``core_clk`` with every second pulse removed by an ICG whose
enable toggles each cycle. It is defined as a generated clock on the gate
output with edges 1, 2 and 5 of ``core_clk``, so its rising edges coincide with
``core_clk`` rising edges and paths between the two clocks are ordinary
synchronous paths. ``scan_en`` drives the gate's test enable, so shift runs on
one clock. The same clock leaves the block on ``ctl_clk_out`` for the AXI4-Lite
master, and the AXI4-Lite budgets count from that pin.

Reset sequence
--------------

Both reset ports are sampled on ``core_clk`` by a first flip-flop and a fan-out
register. No synchronizer is needed because both inputs are synchronous to
``core_clk``. The sequence below is what the RTL implements. The outcomes at
the ports, edge by edge, are given in the ULCL slice interface.

#. ``hdr_in_ready`` is cleared on the first edge after ``core_rst_n`` is
   seen low, one edge ahead of the datapath reset, so no beat is taken on an
   edge at which the ingress registers take the reset.
#. The datapath reset ``rst`` is asserted on the second ``core_clk`` edge after
   ``core_rst_n`` is seen low and is released 8 cycles after it is seen high
   again, so even a pulse of one cycle resets the block for 8 cycles. The
   stretch lets a commit already copied by the table port finish (at most
   4 cycles) and still leaves the slot phase in reset for several edges.
#. The divider toggle is held low while ``rst`` is asserted, so ``ctl_clk``
   and ``ctl_clk_out`` stop one cycle after the core reset is sampled. The
   ``ctl_clk`` edge in that cycle sees the reset request and closes the
   AXI4-Lite handshakes before the clock halts. Holding the toggle also gives
   the divider a defined state in a four-state simulation and at power-up.
#. The slot phase reset ``phase_rst`` and the table port reset are asserted
   only after a copied commit has finished, and are then released with ``rst``.
   New commits are refused from the first cycle of core reset. A context commit
   writes on two edges, and cutting it between them would leave the context
   with the parity of a prefix word that was never written.
#. ``gate_force`` stays high while ``rst`` is asserted and for 2 cycles after.
#. When ``rst`` is released, ``ctl_clk`` restarts while the control reset
   ``ctl_rst`` is still asserted, and ``ctl_rst`` is released only after
   2 ``ctl_clk`` edges. The AXI4-Lite slave cannot be reset while its clock is
   stopped, so it takes its reset on the edges that follow.

The control reset request is the sampled ``ctl_rst_n`` or the core reset. The
``core_clk`` register ``ctl_rst`` follows the request and is held until two
``ctl_clk`` edges have seen it, because a pulse of one ``core_clk`` cycle can
fall between two ``ctl_clk`` edges. ``ctl_rst`` is released only on a
``ctl_clk`` edge. On the ``ctl_clk`` side, two registers fall on the first
``ctl_clk`` edge that sees the request: the AXI4-Lite handshake gate, which
holds ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` low, and
the register that drives ``ctl_rst_out_n``. The control registers take
``ctl_rst`` through a further ``ctl_clk`` register, one ``ctl_clk`` edge
later, so that no transfer completes on an edge at which the slave is being
reset. The gate and ``ctl_rst_out_n`` are on ``ctl_clk`` because the
AXI4-Lite budgets count from ``ctl_clk_out``. A gate launched from
``core_clk`` would have no time left on the odd edges.

Both outputs are also gated by ``ctl_rst`` itself. ``ctl_clk`` stops during a
core reset, so at power-up the two ``ctl_clk`` registers may never be clocked
before the reset and can hold any value. ``ctl_rst`` is set on the edge
after the core reset is sampled, so the outputs are low through
a core reset even at power-up. The setup check from ``ctl_rst`` to these six
ports is a written exception in the constraints. ``ctl_rst`` rises when both
the slave and the master enter reset, so no transfer depends on when the
outputs fall, and it falls only on a ``ctl_clk`` edge at which the
``ctl_clk`` registers load 0, so the outputs rise from ``ctl_clk``. The hold
check stays.

A control reset alone resets the control registers, the AXI4-Lite state and
the request and acknowledge flags between the domains. The datapath, the
tables and the counters go on. ``hdr_in_ready`` and ``hdr_out_valid`` are low
while ``rst`` is asserted, so no port accepts a transfer while the logic
behind it is in reset.

Scan
----

Full scan uses ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, with 16
chains stitched after placement. No flip-flop has an asynchronous reset, so
every one becomes a scan flip-flop. ``scan_en`` opens every clock gate,
including the macro gates and the divider, and shift runs at 100 MHz.

The chains are stitched after global placement. The 661 ``ctl_clk`` flops
form the chain whose scan input lies nearest to them (chain 15 in the runs so
far), so no chain crosses between the two functional clocks. The other 15
chains take the ``core_clk`` flops in vertical strips of equal count (1,029
or 1,030 flops), walked up and down in 4 um bands, and mix gated and ungated
flops without lockup latches. Each SDFH passes its scan input inverted, so a
chain of odd length inverts. The last flop drives ``scan_out`` through its
own buffer.


Floorplan
=========

Outline
-------

The specification asks for a 3:2 rectangle at 53% utilization, counting the
macros and the synthesized cells. The floorplan script derives the core from
the synthesized netlist. It sums the macro area and the standard-cell area,
with every D flip-flop counted at the size of its scan twin (``DFFHQNx1`` at
the area of ``SDFHx1``), because the flops are swapped to scan flops at the
floorplan. The core is then snapped to whole sites and rows. The core must
also be at least as tall as the trie row above the two rows of hold and
template macros with their halos, and it grows at the same aspect if it is
not.

=================================  ==========================================
Quantity                           Value (runs place-1 and place-2)
=================================  ==========================================
Synthesized cells                  85,284, including 23 macros and 29 clock
                                   gates (16,199 flip-flops)
Macro area                         51,055 um2
Standard-cell area, scan size      about 12,000 um2
Core area at 53%                   (51,055 + 12,000) / 0.53 = 118,970 um2
Width at 3:2                       sqrt(1.5 x 118,970) = 422.4 um
Height, snapped to rows            281.9 um
Utilization of the placed core     52.95%
=================================  ==========================================

Runs place-3 to place-5 synthesized about 86,000 cells and kept a core of
about 423 x 282 um.

The macros take 81% of the placed area, so the outline moves little with the
cell count. The outline is fixed at RTL freeze.

The RTL was frozen at commit 35eb53c. Its netlist (16,102 flip-flops, all
swapped to scan flops) gives the outline below, which is now fixed. The figures
are printed by the floorplan script and by the floorplan step of the flow.

=================================  ==========================================
Quantity                           Frozen outline
=================================  ==========================================
Macro area                         51,055.2 um2
Standard-cell area, scan size      12,475.0 um2
Core area at 53%                   (51,055.2 + 12,475.0) / 0.53 = 119,868.4 um2
Core, snapped to sites and rows    424.008 x 282.690 um, 119,862.8 um2
Die, with the 2.16 um margin       428.328 x 287.010 um, 122,934.4 um2
Core aspect                        1.4999
Utilization of the core            53.0% at scan size (52.0% as synthesized)
=================================  ==========================================

Rows
----

.. code-block:: text

                                  north
     +---+---------------------------------------+--+----+--+---+
     |   | T0  T1  T2  T3  T4  T5  T6  T7  CTX    |B1| ch |B0|   |
     | W | trie row, flush with the top edge      +--+    +--+ e |
     | e | R0 and MX alternating, 12 um channels  |          | a |
     | s |                                        | rewrite  +--+ s
     | t +---------------------------------------+ and      |H3| t |
   W |   | decide, result store, hold write stage,  output  +--+   | E
     | s | table port, ingress and extract                  |H2| s |
     | t +------------------------+                         +--+ t |
     | r | P0P1  P2P3  P4P5  P6P7 |  ctl, pin window        |H1| r |
     | i | prefix pairs           |                         +--+ i |
     | p |                        |                         |H0| p |
     +---+------------------------+-------------------------+--+---+
                          south pins in the control window

=========  ==================================================================  ==========
Band       Contents                                                            Width (um)
=========  ==================================================================  ==========
Top        west strip 20, nine 2048x39 macros with 12 um channels              424.0
           (9 x 32.33 = 291), template pair B1 (MY) and B0 (R0) facing a
           29 um channel, east strip 8
Bottom     west strip 20, four prefix pairs with 5.4 um gaps                   424.0
           (4 x (2 x 16.72 + 10 + 5.4) = 195.4), control logic and pin
           window, hold column H0..H3 (33.25), east strip 8
Height     trie row 166.6, middle band 30.5, prefix banks 84.0                 282.7
=========  ==================================================================  ==========

The trie row follows the lookup from west to east, flush with the top edge
(y from 116.6 to 283.2 in run route-2). Every trie macro has its pins on the
west edge, with a 12 um channel on that side for its address select. Every
second macro is flipped (MX), which puts the read data of level k, in the
lower 67 um of an R0 macro, level with the address pins of level k+1 near the
bottom of the MX macro. Each hop therefore crosses one macro width and one
channel, about 32 um, on M5 to M7 over the macro.

The prefix banks stand in pairs. The west bank of each pair is MY and the east
bank R0, so both pin edges face the shared 10 um channel.

The four hold macros stand in one column on the east edge, R0, 8 um from the
core edge (x 384.9 to 418.2, y 2.2 to 204.5). Every hold pin faces the open
logic area in the west, where the hold write data arrives and the rewrite
logic that reads the 1,024 hold bits sits. The template pair stands at the
north end of the same column, flush with the top edge: B1 mirrored (MY) just
east of the context macro and B0 (R0) above the hold column, so both pin
edges face a shared 29 um channel that opens south onto the rewrite logic.
The middle of that channel is kept free of logic by a soft placement
blockage. The 553 output wires cross the hold column on M6, over four macro
heights, to the east pins; the 8 um east strip lets their M4 pin wires rise
to M6.

The hold and template macros first formed a block of three columns by two
rows in the south-east corner, all R0. There the inner columns' pins faced
the back of their western neighbour, so about 2,000 wires from the logic in
the west crossed the western column on M6, the only horizontal layer above
the macros. Global routing left 128 tracks of overflow there after 30 passes,
and detailed routing still had 451 violations after 10 iterations (run
route-1), so the block became the column above.

The ingress and extract logic is not held in the west: left free, the placer
pulls the ingress registers east towards the hold buffer (run place-5), and a
region over a west column stopped global placement (run place-6). The west
strip is therefore 20 um, enough for the west pins' wires to rise onto M6
over the trie and prefix macros.

The hold write data crosses the die from the ingress logic through a register
stage, which costs no latency because the write may take any odd edge before
E14. It may route over the prefix banks on M6.

Pins
----

=====  ==================================================  =====  =============
Edge   Group                                               Pins   Layers
=====  ==================================================  =====  =============
West   ``hdr_in_*``                                        550    M4
East   ``hdr_out_*``                                       553    M4
South  ``core_clk``, resets, scan, ``ctl_clk_out``,         145    M5
       ``ctl_rst_out_n``, ``ctl_irq``, ``s_axi_*``
North  none
=====  ==================================================  =====  =============

West and east pins spread over the 281.9 um edges at about 0.5 um pitch,
about ten M4 tracks per pin. Both edges have the same order from south to
north, so session lookup and egress route to the block without crossings:

=====  ================================================================
Edge   Order from south to north
=====  ================================================================
West   ``hdr_in_data`` bits 0 to 255, ``hdr_in_ctx``, ``hdr_in_meta``
       bits 0 to 11, ``hdr_in_valid``, ``hdr_in_last``, ``hdr_in_ready``,
       ``hdr_in_meta`` bits 12 to 23, ``hdr_in_data`` bits 256 to 511
East   ``hdr_out_data`` bits 0 to 255, ``hdr_out_branch``,
       ``hdr_out_delta``, ``hdr_out_meta`` bits 0 to 11,
       ``hdr_out_valid``, ``hdr_out_last``, ``hdr_out_ready``,
       ``hdr_out_meta`` bits 12 to 23, ``hdr_out_data`` bits 256 to 511
=====  ================================================================

The handshakes sit at the middle of each edge because ``hdr_in_valid`` and
``hdr_in_last`` arrive 400 ps into the cycle and steer the beat registers of
both halves of the data bus, and ``hdr_out_ready`` steers the read select
of the output queue. From the north end of the edge they needed about 250 ps of
wire before the first gate (run place-1, corrected in place-2).

The south pins sit in the window between the last prefix pair and the hold
column, x 221.5 to 380.9 um, at about 1.1 um per pin. From west to east they
are the scan inputs, ``scan_en``, the resets, ``core_clk``, ``ctl_clk_out``,
``ctl_rst_out_n``, ``ctl_irq``, the AXI4-Lite channels and the scan outputs.
The trunk of ``core_clk`` starts at a root buffer at its pin and runs
straight north to the two band buffers in the middle band (section Clock
tree).


Power grid
==========

Signals route on M1 to M7. M8 and M9 carry the power mesh, and the block power
pins are on M9 (20 straps of each rail in the release run). M5, M6 and M7
carry local straps and M1 and M2 the cell rails. Each macro gets its own grid
from its M4 pins up to M5, joined to the straps above. As built (flow/pdn.tcl,
commit fb70ebb):

==============  ==========  ==========
Layer           Width (um)  Pitch (um)
==============  ==========  ==========
M1, M2 rails    0.018       0.54
M5              0.12        5.4
M6              0.288       10.8
M7              0.544       21.6
M8, M9          1.6         21.6
==============  ==========  ==========

The M5 pitch of 5.4 um keeps every cell within 2.7 um of a via stack. With
the earlier pitch of 10.8 um on M5 and 43.2 um on M8 and M9 the drop was
4.5% (clean-2), and with this grid it is 1.93% on VDD and 2.09% on VSS on the
ECO database of run release-1.0. VSS is thus 0.09% over the 2% planned for
the block below.

The specification limits static IR drop to 3% per rail, with 5 mW for each
``fakeram7_2048x39`` and 3 mW for each other macro. The macros then draw
9 x 5 + 14 x 3 = 87 mW, 45 mW of it in the trie row. Because the drop of the
chip grid adds to the drop inside the block, the block is planned to use at
most 2% from its M9 pins to the farthest cell, and the remaining 1% is left to
the chip grid up to those pins. The sign-off bar of the block stays the
specification's 3%.


Routing
=======

Global routing derates every signal layer by 15% for pin access, and M6 by
only 5% over each hold and template macro, where no pin needs the room and
the output wires cross the hold column. With the hold column the global
route ends with no overflow after 11 extra passes in about 3.5 minutes, and
uses 15% of the routing resources (runs route-2 and route-3). The earlier
block of three columns by two rows left 128 tracks of overflow after 30
passes and 49 minutes, and its detailed routing did not converge (route-1).
Overflow left after the last pass would still go on to detailed routing and
be recorded, rather than stop the flow.

The clock nets route without a non-default rule, except the seven
distribution nets of the clock tree on ``ULCL_CLOCK_WIDE`` (section Clock
tree). In run route-1 the router's congestion recovery took the stock tree's
double-spacing rule off one clock net at a time and started all its passes
again, which did not end. The global route ends without overflow, so the
wide rule is not dropped.

Timing budgets
==============

Trie hop
--------

Each hop from a trie macro's clock to the next macro's address has one period
at SS. The typical-only macro views carry the 10% derate.

=================================  ========
Item                               ps
=================================  ========
Period                             1,000
Setup uncertainty                  -30
Access time (218 + 10%)            -240
Address setup (50 + 10%)           -55
Clock OCV (5% on launch and        -40
capture, about 350 ps each)
Left for address select and wire   635
=================================  ========

The 635 ps carry the address select and about 35 um of wire. Clock skew
between two adjacent trie macros comes out of the same figure, so with the full
80 ps skew target the select still has about 555 ps.

Hold is checked on the same nets. The early access time is 218 - 10% = 196 ps
against 55 ps of hold and 10 ps of hold uncertainty, so the capture clock may
arrive up to 131 ps after the launch clock before the select delay is counted.
With the 80 ps skew target this leaves about 50 ps, and the select delay adds to
it. Hold is also checked at FF, where the access time is shorter and the same
skew limit applies.

Clock tree
----------

The core clock enters at the ``core_clk`` pin on the south edge, at x 242.9 um,
about 29 um east of the middle. The tree is built for latency first. Every
tile of the core (four columns by four rows, 106 x 71 um) has a node buffer in
its middle, and the wire from the pin to a node runs north to the band, along
the band and along the tile column, with a buffer only where the wire needs
one. The two northern rows are reached along their Manhattan distance from
the pin, and the two southern rows along the trunk and back down the spine.
Balance comes from delay pads at the branch roots, not from equal wire.

The flow builds this tree by default (``flow/clock_tree_latency.tcl``,
``CLOCK_TREE=latency``). ``CLOCK_TREE=htree`` builds the H-tree of release
1.3 (commit 573c34c) and of the run record Clock tree redesign, which this
section described at that commit.

=================  ==========  ================================================
Level              Cell        Place and load
=================  ==========  ================================================
Root               ``BUFx24``  at the pin, drives the trunk
Band, west, east   ``BUFx24``  on the pin's column in the middle band
                               (y 112.5 um), each drives its half of the band
Column             ``BUFx24``  on the band in the middle of each tile column
                               (x0 + W/8 + k W/4), drives the column's spine
Node               ``BUFx24``  in the middle of each tile, drives the taps or
                               the branch roots of its tile
Tap                ``BUFx24``  at the centroid of at most six branch roots of
                               one region, only in tiles with more than six
Branch root        gate clone  ``ICGx8DC`` for gated flip-flops, ``BUFx16f``
                   or buffer   for ungated ones, at most 256 flip-flops
Leaf               ``BUFx12``  at most 32 flip-flops within 40 um, clear of
                               the macros
=================  ==========  ================================================

Here x0 and y0 are the south-west corner of the core and W and H its width and
height. The trunk runs straight north on M7 from the root to the band
buffers, about 110 um. The band runs east and west on M6 in the macro-free
middle band, at the height nearest the core's centre at which a wire from
x0 + W/8 to x0 + 7W/8 crosses no macro keep-out (a keep-out is a macro's
outline grown by its halo and 1 um). The east half is 130 um long and the west
half 188 um. Each column spine runs north and south on M7 from the band, 75 um
to the southern node and 137 um to the northern one, and crosses the trie and
prefix macros, which leave M7 free. The trunk, the band and the four spines
are routed on the non-default rule ``ULCL_CLOCK_WIDE``, with three times
the width and three times the spacing on M6 and M7, which cuts their
resistance to about a third (the flow's extraction does not credit it; run
record release-1.5). The width must be an odd multiple of the minimum,
because the kit bars even multiples on M6 and M7 (rules M6.W.3 and M7.W.3),
which the rule of twice the width broke in run release-1.5. A wire over
33 nm wide needs 72 nm to its neighbours (the LEF's spacing tables on M6
and M7), which twice the spacing (64 nm) missed at 31 places in run
release-1.6a. No wire of the
distribution takes a repeater, because none is longer than 190 um. A node
that falls on a macro (the two northern nodes of the third column lie in
``g_trie[7]``) is moved to the nearest edge of its keep-out. A node, column
or band buffer that drives nothing is removed, so a tile without a sink has
no node.

A region is a tile, or the part of a tile in one of its macro channels. The
channel of a flip-flop is named by the nearest macro keep-outs on either side
of it at its height, taken only from the keep-outs that reach into its tile.
A channel with fewer than 100 flip-flops joins, as a whole, the larger channel
of the same tile whose centroid is nearest to its own. A tile without a
channel of 100 flip-flops stays whole. The tree log lists every channel with
its flip-flops, centroid and region.

Below the node the tree is built per region:

* Each group gate (a pipeline gate, the hold stage gate, the template copy
  gate, the table port's word gate or the divider gate) is cloned once for each region that holds some of
  its flip-flops, again for every 256 of them, and again where a region's
  flip-flops lie on both sides of a macro, so that no gate net crosses one.
  Each clone sits at the centroid of its flip-flops and drives its leaves
  directly. A clone whose
  leaves number more than fourteen once they are split at the macros gets a
  middle level of ``BUFx16f``. None does on this floorplan, where a clone
  drives at most fourteen leaves.
* The ungated flip-flops of a region get a ``BUFx16f`` in place of the gate
  for every 256 of them and for each side of a macro, with the same leaves
  below.
* Leaves are split again until their box overlaps no macro, so that no leaf
  net has to cross one.
* Each macro gate sits beside its macro's clock pin and is fed by a
  ``BUFx16f`` of its own, which matches the gate stage of the flip-flops, so
  the macro gate matches their leaf. The feed is a branch root like a gate
  clone, so it hangs on the region's tap and takes pads.
* The forwarding gate of ``ctl_clk_out`` and the port's buffer sit at the
  port. The gate is fed from its region's tap, as the divider clones are, so
  the port buffer matches their leaf.
* The branch roots of a tile go to its node directly if the tile has six or
  fewer. Otherwise the roots of each region are split into groups of at most
  six, each with a tap at its centroid, because taps of up to eleven loads
  arrived 60 ps apart at global route (trial tree-19). A region is fed from
  the node of least cost, the Manhattan distance plus 60 um for every macro
  keep-out that the feed would cross, so that only one-load feeds cross a
  macro.

The branches are then balanced at SS on placement estimates. A branch whose
mean latency is 12 ps or more ahead of the mean of all core sinks takes
``BUFx4`` pads at its root, one for every 33 ps it is ahead (a pad takes 31
to 37 ps at SS in front of a gate or buffer). The branches are measured
again, and a branch still 12 ps ahead takes one more pad, at most four in
all. The forwarding gate is held to the mean of the divider branches
instead, so that the AXI4-Lite budgets count from a pin that is level with
the control registers. The constraints create ``ctl_clk`` on the output of
every divider clone.

Latency budget
~~~~~~~~~~~~~~

The budget follows the latest sinks at SS, as traced in trial tree-26 at
global route (run record Clock tree for latency). Each line gives a driver's
cell delay, which is the kit's SS table at the stage's load and input slew,
and the delay of the wire that it drives to the next stage on the path.

Wire delays scale with the square of the length. The extraction of run
release-1.4, which built the tree of release 1.3, gives the 140 um trunk
13.5 ohm/um and 0.10 fF/um at the default width on M6 and M7. An unloaded
wire then takes 6.75 ps over 100 um and 27 ps over 200 um, plus its
resistance times the load at its end, about 1.35 ps per 100 um for each fF.
Twice the width halves the resistance and so the delay, and the rule's
three times the width cuts both to about a third. A ``BUFx24`` takes
24 ps at SS with 23 fF and 20 ps of input slew, and only 0.23 ps more for
each further fF, so each buffered stage costs about 25 to 40 ps whatever its
load, and the stage count sets most of the insertion delay.

The latest core flip-flop (``u_rewrite``, in tile 11 east of the middle,
the north-east quarter) arrives at 320.2 ps:

=========================  =========  =======  ========  ======  ======  =======
Stage                      Cell       Fan-out  Net, um   Cell    Wire    Arrival
=========================  =========  =======  ========  ======  ======  =======
Pin to root                port       1        2         0.0     6.7     6.7
Root, trunk (wide)         BUFx24     2        111       26.7    10.9    44.3
Band buffer, east half     BUFx24     2        129       31.4    14.9    90.6
Column buffer 3, spine     BUFx24     4        213       35.5    16.0    142.1
Node, tile 11              BUFx24     7        164       37.0    12.3    191.4
Tap                        BUFx24     5        56        36.7    9.4     237.5
Gate clone                 ICGx8DC    7        60        33.6    5.2     276.3
Leaf                       BUFx12     29       35        36.1    7.8     320.2
=========================  =========  =======  ========  ======  ======  =======

The net column is the half perimeter of the net's pins. The other latest
sinks follow the same path down to the node and differ below it:

================================  =========  ============================  ========
Sink                              Tile       Stages below the node         Arrival
================================  =========  ============================  ========
Latest core flip-flop             11         tap, gate clone, leaf         320.2
Latest control flip-flop          11         tap, divider clone, leaf      317.3
Latest SRAM clock pin (hold H2)   11         tap, macro feed, macro gate   300.7
Trie level 0 SRAM clock pin       12         macro feed, macro gate        257.9
Earliest core sink                14         gate clone, leaf              254.5
================================  =========  ============================  ========

Trie level 0 is the sink farthest from the pin (490 um of Manhattan
distance). Its tile has two branch roots and no tap, and its path runs along
the 189 um west half of the band and the wide spine, so it arrives early.

The core target of 350 ps is met at global route with 29.8 ps to spare, the
control target of 420 ps with 102.7 ps, and the spread of all core sinks is
65.7 ps against 80 ps. In run release-1.4 the routed and extracted tree of
release 1.3 came out 22.6 ps earlier at its latest sink than at global route
(428.3 against 450.9 ps), so the routed figures were expected no later than
these. They were not. The routed and extracted tree of run release-1.5 put
the latest core sink at 334.9 ps and the spread at 81.2 ps, because the
extraction gives the wide wires the resistance of default ones and the
branches moved against their estimates by up to 23 ps. The core target is
met with 15.1 ps to spare there. The skew target missed by 1.2 ps. Two
steps answer it: the pads from 12 ps ahead (trial tree-32, run record Clock
tree for latency), and a first ECO step that balances on the routed
extraction itself (subsection Build order).

Skew (80 ps) is met by the pads, which bring every early branch to within
about 12 ps of the mean, so the spread is set by the latest branches and by
the ones that a pad overshoots (65.7 ps in trial tree-26). The registers on
port paths must lie within 30 ps of the mean at every corner (the kit's bar
in the sign-off command's clocks check). The ingress, rewrite and AXI4-Lite
registers sit in branches that the pads bring near the mean, 29.1 ps from
it at worst for the header ports and 19.0 ps for the AXI4-Lite ports in
trial tree-26, at SS only. ``beat0`` and ``beat1`` of one input bit are both
on the ungated clock of their region and were at most 8.9 ps apart. Clock
slew at TT (60 ps) is met by the leaf limit of 32 flip-flops and 40 um and by
keeping leaf nets off the macros. The worst sink slew at SS was 58.3 ps,
which bounds the TT figure. The specification's skew target counts the
internal clock latency of each macro, but the fakeram Liberty views give
none (they have no ``max_clock_tree_path`` arc), so every skew figure counts
zero internal latency for the 23 macros, as the clock report states.

Routing of the clock
~~~~~~~~~~~~~~~~~~~~

The clock nets above the leaves are globally routed on M6 and M7 only, the
signal layers of least resistance, which the signals leave nearly free (M7 is
under 2% used). The global route hook sets them with ``set_routing_layers
-clock`` from ``MIN_CLK_ROUTING_LAYER`` (M6) to ``MAX_ROUTING_LAYER`` (M7).
The leaf nets keep every signal layer for pin access. While the tree is
built, its wires are estimated on M6.

The hook takes any other non-default rule off the clock nets before global
routing, because the router dropped such rules one net at a time and started
its passes again (run route-1), but it keeps ``ULCL_CLOCK_WIDE`` on the seven
distribution nets.

The detailed routes of the ECO and of the fix round leave the tree's wires as
the base route laid them (``flow/clock_wires.tcl``). A clock net beside a
changed cell is not unrouted; every clock net that keeps its wires is held as
``FIXED``, which the router does not rip up; and while the router runs, each
segment of the wide rule carries a rectangle of its drawn size, since the
router reads a routed net's segments at the layer's default width (32 nm for
96 nm). After the route each held net is compared with what it was, every
router DRC marker that names a wide net is listed, and the wide wires are
encoded again without the rectangles. In run release-1.6b, before this, the
ECO route rerouted ``clk_band_east_net`` (1,782 to 3,720 ohm), the repair
steps unrouted 852 clock nets, the latest core sink moved from 334.6 to
355.3 ps, and new nets lay 64 nm beside wide segments where the spacing table
asks 72 nm. In run release-1.6c, with these rules, 959 of 969 clock nets and
all seven wide nets came through both routes as the base route laid them,
sign-off's routing check passed, and the latest core sink moved by 1.0 ps
(334.6 to 335.6 ps at SS).

In run release-1.6 (commit eb58955), the first release of this tree, the
routed and extracted final database gives the latest core sink at 335.4 ps
at SS (270.3 ps at TT), 72.3 ps of skew, SRAM clock pins within 36.3 ps and
the latest control sink at 320.8 ps; sign-off passes, with clock slew at TT
at 34.8 ps and the port registers within 30.2 ps of the mean.

Per-macro clock arrivals, insertion and skew at SS, TT and FF are measured by
``make clock-report`` (scripts/clock_report.sh), one corner a session, because
with several corners loaded the generated clocks get mixed latencies.

Build order
~~~~~~~~~~~

The tree is built by ``flow/clock_tree_latency.tcl`` before the flow's clock
tree step, which is then left with nothing to build. The script finds every object
by query. It moves every macro gate beside its macro's clock pin, makes group
and macro gates ``ICGx8DC`` (an ``ICGx1`` takes about 190 ps at SS to drive
the 26 fF of an SRAM clock pin), forms the regions, builds the branches from
the leaves up, places the distribution, connects the taps, removes buffers
that drive nothing, legalizes, pads and legalizes again, and marks every tree
cell dont-touch so that timing repair leaves it alone. Last, it buffers the
enable and scan enable nets of the gate clones, which reach every region of
their group. Without that step one inverter drove the enables of 30 egress
clones with 1.1 ns of slew at the clock tree stage (run release-1.5), and
the gating checks missed by up to 503 ps after routing. The generated clocks
``ctl_clk`` and ``ctl_clk_out`` are deleted while the tree is built and
balanced, so the divider's branches are timed as gates of ``core_clk``. The
post-tree script reads the SDC again, which restores them.

The placement estimates that balance the tree differ from the routed
extraction by 7.5 ps per branch (standard deviation in run release-1.5, up
to 23 ps), which is the margin between the spread at global route and the
80 ps target. The ECO on the routed database therefore starts with a step
``clock`` (``flow/eco.tcl``, ``ulcl_clock_pads``) that reads every
``core_clk`` sink at SS on the base database's extraction. Each clock gate
whose sinks hang below it without another gate, and whose earliest sink
comes more than 70 ps before the latest core sink, takes one ``BUFx4`` pad
ahead of its CLK pin for every 33 ps it lies outside that window, at most
two, and none that would bring its latest sink within 8 ps of the latest
core sink. Only the early side is moved, so the latest sink and the
insertion delay stay as routed. Ungated registers have no gate to pad; in
run release-1.5 the earliest of them was 68.5 ps before the latest sink. The
ECO's hold and setup steps then see the padded tree.

Ports
-----

The ports have the specification's budgets: 400 ps on the west, 500 ps on the
east, 400 ps for clock, reset, scan and interrupt, and 1,000 ps each way for
AXI4-Lite, counted from ``ctl_clk_out`` at its pin. Every input passes at
most a small amount of logic before a register. Most outputs come straight
from a register, with these exceptions:

* ``ctl_clk_out`` is the divider's gate output.
* ``hdr_out_data``, ``hdr_out_meta``, ``hdr_out_branch`` and
  ``hdr_out_delta`` pass the one-hot AND-OR select of the output queue.
* The AXI4-Lite ready and valid outputs and ``ctl_rst_out_n`` are ANDed with
  the handshake gate or the master's reset register and with ``ctl_rst``,
  whose setup path is excluded as described under the reset sequence.

Critical paths
--------------

The critical paths are expected in ``extract`` (extension header lengths that
depend on each other), in the 1024-bit shifter and its crossing wires, and in
the result store read. They are fixed in the RTL during the trial netlist,
until placed timing at SS with scan flip-flops, clock gates, OCV and
uncertainty is within 5% of the period.


Targets
=======

The targets are the specification's. The figures are measured from the runs
and are not part of this document.

===================================  =============  ==============================
Target                               Limit          Measured by
===================================  =============  ==============================
Core clock at SS (0.63 V, 100 C)     1.0 GHz        sign-off command, ``slack``
Setup and hold, every mode, slow     >= 0 ps        sign-off command, ``slack``
and fast corners
Header interval                      <= 2 cycles    sign-off command, ``goals``
                                                    (workload run)
Latency, first beat in to last out   <= 19 cycles   sign-off command, ``goals``
                                                    (workload run)
Static IR drop per rail              <= 3%          sign-off command, ``ir``
Core skew, flip-flops and SRAM       <= 80 ps       project clock tree script
clock pins
Insertion delay, core                <= 350 ps      project clock tree script
Insertion delay, control             <= 420 ps      project clock tree script
Hold buffer share of cell area       < 10%          project area script
Idle cell power over full load       <= 15%         project power script
SLVT share of cells                  <= 32%         project cell script
Starting utilization                 53%            project floorplan check
===================================  =============  ==============================
