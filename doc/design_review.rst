===========================
ULCL slice design review
===========================

The plan of the slice was reviewed against the customer's requirements before
design work started, and again after the first corrections. Each row gives a
case that failed on the plan, its severity, the fix as it stands in the ULCL
slice design specification or the ULCL slice interface, and the testbench run
(``+test=NAME``), own check or flow run that covers the fix. Rows DR-17 to
DR-23 were found while the specification was written, DR-24 onward in
implementation, DR-27 to DR-29 in the review of the region clock tree
and the hold stage gate, which found no fault in the gate, and DR-30 to DR-37
in the review of the clock tree built for latency.

Every bench run named below passed in ``signoff run signoff/ulcl.toml --only
lock,design,bench`` on the RTL and testbench of commit 7b1c6b0 (header interval
2.00 cycles, latency 18 cycles), and the four-state reset check (``make
fourstate``) passed in both orders of reset release. Flow runs are named by
their run record in runs/. Where a row says that a case is not covered or not
closed, no test or run shows it yet.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two headers in consecutive slots have contexts 0x523 and 0x5A0, both in
       prefix bank 5. The second read of bank 5 replaces the first header's
       prefix word before its compare at E5, so it misses its local branch and
       reports a false parity error. A readback on the edge after an issue
       likewise changes the template word before the merge.
     - high
     - Every SRAM's read data is registered on the first edge after the read
       (context at E2, prefix word at E3, template at E15).
     - ``multihome`` (contexts 0x523 and 0x5A0 back to back), ``commits``
       (template readbacks while a header issues in every slot)
   * - DR-2
     - A branch changes from a 44-byte IPv4 template to a 64-byte IPv6 one
       while a header of that branch waits behind back-pressure. The header
       is shifted by the old displacement and merged with the new template
       bytes, which overwrite its inner header.
     - high
     - Displacement, reach check, lengths and checksum come at issue from a
       template attribute copy written on the same edge as both template
       macros.
     - ``commits`` (a template commit while 12 headers of the branch wait,
       and commits at six phases of a header stream)
   * - DR-3
     - With no traffic after reset, the root gate stops the slot phase, so a
       context commit never gets its odd edge and the first beat 0 is lost.
       A gate enable taken from ``hdr_in_valid`` has about 205 ps to reach
       the root.
     - high
     - Slot phase, admission, ``hdr_in_ready``, beat registers and the table
       port's control are ungated. Root gates, the table port's word gate
       among them, are enabled from registered state. A macro gate has no
       gate above it.
     - ``reset_order`` (table load before the first header, then a header
       after 400 idle cycles). The timing of the gate enables at SS is part
       of the sign-off setup check, which is still open in run clean-2.
   * - DR-4
     - A sink that takes a beat on odd edges only, against one issue per slot,
       overflows the output in the third slot. One refusal of beat 1 leaves
       five beats for four places.
     - high
     - Issue against a registered count of free output places, with an output
       queue of three headers (six beat places).
     - ``backpressure`` (half-rate sink, one refusal after beat 0, random
       ready, stopped sink)
   * - DR-5
     - The trie row sat at y 110 to 277 in a 275 um core, and the bottom row
       held 333 um of bare macro width before any channel or pin window.
     - high
     - Trie row flush with the top edge, prefix banks in facing pairs. Width
       and height sums are given for each band. The hold and template macros
       first formed a block of two rows by three columns, and now stand in
       one column on the east edge (DR-19).
     - runs route-3 and clean-2 (global route without overflow, detailed
       route without violations, sign-off placement, macros and routing
       checks pass)
   * - DR-6
     - During a core reset the control port accepts a table read that no
       engine answers, and the control bus stalls. A control reset between
       the two writes of a context commit clears the staged prefix word, so
       every later header of that context fails parity.
     - high
     - AXI4-Lite ready outputs are low during either reset. The table port
       copies the target and word before its first write. The flags between
       the domains are cleared by either reset.
     - ``core_reset``, ``ctl_reset``, ``commits`` (commits around each
       reset, read back afterwards). The bench fails on a ready or valid
       output high while ``ctl_rst_out_n`` is low.
   * - DR-7
     - The divider toggle has no reset, so ``ctl_clk`` is unknown in a
       four-state simulation. Reset by the core reset alone, it stops
       ``ctl_clk``, and with ``ctl_rst_n`` released first the slave never sees
       a reset edge.
     - medium
     - The toggle is held low during core reset, the control reset stays
       pending until a ``ctl_clk`` edge has seen it, and the ready outputs
       are low while it is pending.
     - ``reset_order`` (control released first at power-up, core first
       later), four-state check. No test makes a core reset while an
       AXI4-Lite transfer is open.
   * - DR-8
     - A sender drops ``hdr_in_valid`` between beat 0 and beat 1, and the
       header is written to the hold buffer with the previous header's bytes
       64 to 127.
     - medium
     - A slot without beat 1 is cancelled and the header completes on a later
       odd edge. A beat whose ``last`` does not match its position is
       discarded and counted.
     - ``framing`` (gaps of 0 to 5 cycles, wrong ``last`` in both
       positions). Beat 1 offered first after a core reset is not a
       directed case.
   * - DR-9
     - At a symmetric reach of 48, an IPv6 outer header with 36 bytes of
       extension headers (``L_old`` 96) and a 44-byte IPv4 template give
       d = -52, and a valid header is dropped. Growth above 28 bytes is
       impossible, so the reach on that side is wasted.
     - medium
     - The shifter covers ``-SHIFT_REACH <= d <= min(SHIFT_REACH, 28)``, and
       the reach is sized on the shrink side, where 64 loses no valid header.
     - ``drops`` (d = -64 kept, d = -68 dropped and counted), ``families``
       (d = -64 and d = +28 kept)
   * - DR-10
     - A root gate above every group or macro gate puts two gates on a path.
       A 460 um trunk (about 200 ps), a leaf tree (about 120 ps) and two
       gates (about 60 ps each) reach 415 to 465 ps against 350 ps.
     - medium
     - No path passes more than one gate. A designed tree: an H-tree from
       the core's centre to 16 tile taps, with each group gate cloned for
       every tile of its flip-flops, balanced and measured at SS. The clock
       nets route on M4 and above without a wide rule, because the router
       dropped such rules net by net (run route-1).
     - Not closed. The RTL and the designed tree put at most one gate on
       any path, but in the clock report of run release-1.0 insertion at SS
       is 573.2 ps at the latest sink (mean 421.6 ps) against 350 ps, and
       the plan's latency budget puts 350 ps out of reach.
   * - DR-11
     - A header grows by d = +28 bytes. The last 28 bytes of the input window
       no longer fit in the 128-byte output, and a downstream unit that
       resumes the packet at byte 128 loses them.
     - high
     - The downstream unit continues at original byte 128 - max(d, 0). The
       valid output bytes are 0 to 128 + min(d, 0) - 1.
     - ``families`` at d = +28 compares ``hdr_out_delta`` and every output
       byte with the model. The continuation itself is the downstream
       unit's and no test here covers it.
   * - DR-12
     - The root gates are closed while their groups are idle, so a template
       write never clocks the attribute copy, and a synchronous reset does not
       reach the gated registers.
     - high
     - Root gates are forced open during core reset and 2 cycles after. The
       attribute copy has its own gate, enabled by template writes.
     - ``commits``, ``reset_order`` (templates written while the egress
       group is idle), four-state check
   * - DR-13
     - The plan does not say which half of the prefix word selects which
       branch, or what happens for inner IPv4 or a context that is not
       multihomed, so two readings give different branches.
     - medium
     - Low half local, high half central, local wins when both match, and
       inner IPv4 or multihomed clear ignore both prefixes.
     - ``multihome``
   * - DR-14
     - A core reset arrives between the even-edge context write and the
       odd-edge prefix write of a context commit. The context keeps the parity
       of a prefix word that was never written.
     - high
     - The table port and the slot phase keep running until a copied commit
       completes, then take the reset.
     - ``commits`` (core reset during a context commit, read back after),
       ``core_reset`` (the same for a trie commit)
   * - DR-15
     - ``ctl_clk`` is stopped during core reset, so the AXI4-Lite master on
       ``ctl_clk_out`` cannot be reset with the block, and ``bvalid`` and
       ``rvalid`` stay unknown after reset.
     - high
     - ``ctl_clk`` restarts with the control reset still asserted for two
       edges. New output ``ctl_rst_out_n`` resets the master. The valid
       outputs are forced low during reset.
     - ``core_reset``, ``reset_order`` (the bench fails if
       ``ctl_rst_out_n`` does not pulse after each reset)
   * - DR-16
     - Beat 1 of header A is lost and beat 1 of header B arrives in its place
       marked ``last`` = 0 after a gap. The held beat 0 of A is joined to
       bytes 64 to 127 of B.
     - medium
     - A beat in beat 1 position with ``last`` = 0 replaces the held beat 0
       and counts a framing error.
     - ``framing``
   * - DR-17
     - With one gate on a path, the figures of DR-10 still give
       200 + 60 + 120 = 380 ps of insertion against 350 ps. Ungated sinks
       arrive about 60 ps earlier than gated ones, most of the 80 ps skew.
     - medium
     - Branch budget of 170 ps trunk, 60 ps gate and 120 ps leaf. Ungated
       branches get a delay in place of the gate.
     - Not closed. At the clock tree stage the tree of commit 2c6f6b1 has
       58.4 ps of skew on placement estimates (trial tree-7), but in run
       release-1.0 skew at SS is 218.3 ps against 80 ps, from one tap whose
       routed net detours (clock report, runs/release-1.0.rst).
   * - DR-18
     - A register stage added in ``extract`` to close timing moves the trie
       level 0 read from odd E5 to even E6, the edge on which the table port
       writes level 0, so lookups and table writes meet on one macro edge.
     - medium
     - The spare latency cycle is only spent after the SRAM reads of E14.
       The specification states why.
     - ``workload`` (latency 18 cycles and 2.00 cycles per header during
       11 table commits), ``commits``
   * - DR-19
     - The hold and template block is 2 x 46.8 = 93.6 um tall against the
       84 um prefix band. Placed next to the control window it takes 10 um of
       the middle band under trie levels 6 and 7, where the hold write data
       crosses.
     - low
     - The block went first to the south-east corner. There it left 128
       tracks of overflow (run route-1), so the four hold macros now stand
       in one column on the east edge with the template pair at its north
       end, away from the middle band under trie levels 6 and 7.
     - runs route-2, route-3 and clean-2 (global route without overflow,
       detailed route without violations)
   * - DR-20
     - The 145 south pins in the 20 um control window need a 0.14 um pitch,
       under three M5 tracks per pin.
     - low
     - South pins spread over the whole window between the last prefix pair
       and the hold column, x 221.5 to 380.9 um, about 1.1 um per pin.
     - run clean-2 (sign-off routing and drc checks pass)
   * - DR-21
     - A control reset of one ``core_clk`` cycle is seen by one ``ctl_clk``
       edge, so ``ctl_rst_out_n`` gives the master one reset edge, not two as
       after a core reset.
     - low
     - The control reset is held for two ``ctl_clk`` edges after its request
       ends, after either reset.
     - ``ctl_reset`` (pulses of 1 to 4 cycles from either ``ctl_clk_out``
       phase, ``ctl_rst_out_n`` checked low on K1 to K3 and high on K4)
   * - DR-22
     - An IPv4 outer header with L + n >= 65,536: ``~fold(csum + L + n)``
       without the modulo differs by one from the checksum of the filled total
       length field, so model and RTL can disagree.
     - low
     - The checksum uses the filled total length T = (L + n) mod 2^16.
     - Not covered. The largest total length in the bench is 44 + 65,400
       (``families``), so L + n never reaches 65,536.
   * - DR-23
     - ``hdr_in_ready`` is registered from ``rst``, which is asserted one edge
       after the sampled core reset. Ready is then still high in the cycle
       that ends on the first reset edge, and a beat offered there completes a
       handshake into logic that is taking the reset.
     - low
     - ``hdr_in_ready`` is cleared from the sampled core reset, one edge
       earlier, so it is low at every reset edge.
     - Not covered at R+2 and R+3, the edges of this case. ``core_reset``
       checks ``hdr_in_ready`` low from the cycle that ends on R+4 to F+1
       and high at F+2.
   * - DR-24
     - The rewrite filled the GTP-U length at template bytes 32..33 (IPv4
       outer) and 52..53 (IPv6 outer). GTP-U starts at byte 28 or 48, so
       those bytes are the TEID, and every output header carried a wrong
       TEID and the template's stale length.
     - high
     - The GTP-U length is filled at bytes 30..31 and 50..51.
     - ``families``, ``drops`` (every output byte compared with the model)
   * - DR-25
     - The AXI4-Lite handshake gate was a ``core_clk`` register. Launched on
       an odd edge, it had 1.0 ns to the next ``ctl_clk_out`` edge, all of it
       the AXI4-Lite output budget, so the five ready and valid outputs
       failed setup.
     - high
     - The gate is a ``ctl_clk`` register that falls on the first
       ``ctl_clk`` edge that sees a reset request. The control registers take
       the reset one ``ctl_clk`` edge later.
     - Closed for the outputs. In run release-1.0 every AXI4-Lite ready and
       valid output meets setup at SS (``s_axi_wready`` has the least slack
       reported, 228 ps), and so do the ``hdr_out_*`` outputs (153.5 ps).
   * - DR-26
     - At power-up the block is held in core reset while ``ctl_clk`` is
       stopped, so the ``ctl_clk`` registers behind the AXI4-Lite ready and
       valid outputs and ``ctl_rst_out_n`` are never clocked and can hold
       any value through the reset, for example ``wready`` and ``rvalid``
       high.
     - high
     - Both outputs are also gated by the ``core_clk`` control reset
       register. Its setup path to the ports is a written exception in the
       constraints.
     - run clean-2 (sign-off gatesim, every bench run on the netlists from
       three random power-up states and from all ones), four-state check
   * - DR-27
     - The region clock tree keyed a macro channel by every macro keep-out
       level with a point anywhere on the die. At x 160 um in tile 5 the
       hold macros H1 and H2, 225 um east, change over at y 103 um, so the
       densest band of the tile (result store, hold staging, ingress) was cut
       into two regions with two taps and two clones of every gate there.
     - medium
     - A channel is keyed by the nearest keep-outs on either side among
       those that reach into its tile, and a channel too small to stand
       alone joins its nearest larger channel as a whole. The tree log lists
       every channel with its flip-flops, centroid and region.
     - Trials tree-16 to tree-20 (run record Clock tree redesign). Tile 5
       keeps its band as one region.
   * - DR-28
     - Nets with several loads still crossed trie macros: a tile without a
       large channel kept one tap for all its channels, a merged minor
       channel shared a gate clone with a channel across a macro, the clone
       was placed on a macro and moved by legalization, and the H-tree's
       first split ran through the trie row at the core's centre, which the
       flow's global route took round the row (right half 22 to 30 ps late,
       spread 90.5 ps, trial tree-15a).
     - medium
     - Channels of 100 flip-flops stand alone, clones are placed clear of
       keep-outs, each tap drives at most six loads and is fed from the
       nearest of 16 H-tree nodes (a crossed macro counting as 60 um), and
       both horizontal splits run in the macro-free band at y 112.5 um.
     - Trial tree-20 (spread 62.6 ps at global route). The routed figures
       come from the release run.
   * - DR-29
     - The skew target counts each macro's internal clock latency, but the
       SRAM timing views give none, so every skew figure counts zero for the
       23 macros.
     - low
     - The plan and the clock report say that the figures count zero
       internal latency. A single-branch timing of the region tree gave the
       SRAM clock pin 74.6 ps and a gated flip-flop 93.5 ps from the tap
       output at SS.
     - Not covered. The figure holds only for the SRAM views in use.
   * - DR-30
     - The latency budget of the latency tree followed the latest sink of a
       trial, which hung on the nearest tile node, and left out the far
       tiles. On the reviewer's stage model the flip-flops under the
       north-west node would land 30 ps later, near 354 ps, and the control
       target was not worked out.
     - high
     - The budget gives the stages to the latest flip-flop, the latest
       SRAM clock pin, the latest control flip-flop and the trie macro
       farthest from the pin, each as traced at global route, with the wire
       delays from the per-micron figures.
     - Trial tree-26 at global route (run record Clock tree for latency), in
       which every sink is measured, and run release-1.5 on its routed
       database: latest core sink 334.9 ps, control 321.0 ps at SS. Run
       release-1.6 (release 1.6, commit eb58955), on its final database:
       latest core sink 335.4 ps, latest SRAM clock pin 302.0 ps, control
       320.8 ps at SS, and sign-off passes.
   * - DR-31
     - The plan did not say that the macro feeds hang on the taps and take
       pads like every other branch. Read without the tap, an SRAM clock pin
       would arrive 69 ps before the flip-flops of its node and 99 ps before
       the latest ones.
     - high
     - The plan states that every branch root, macro feeds included, is a
       tap load and is padded. The tree builder already did so.
     - Trial tree-26, SRAM clock pins within the spread of the flip-flops.
   * - DR-32
     - The skew target counts each macro's internal clock latency, which the
       SRAM views do not give (as DR-29).
     - medium
     - No change. The figures count zero internal latency, as DR-29 says.
     - Not covered, as DR-29.
   * - DR-33
     - A ``BUFx4`` pad takes 31 to 37 ps at SS, not the 27 ps the pad count
       assumed, so a branch 18 ps ahead of the mean ended 17 ps behind it.
       The balance was set at SS only, while the port registers are judged
       at every corner.
     - medium
     - Pads are counted at 33 ps each, the branches are measured again, and
       a branch still 18 ps ahead (12 ps since run release-1.5) takes one
       more pad, at most four in all.
       The port registers at TT and FF are judged by the sign-off command.
     - Trial tree-26 against tree-25 (skew and port window at global
       route). Not closed: on the routed database of run release-1.5 the
       spread is 81.2 ps at SS (67.6 at TT, 62.8 at FF), 1.2 ps over 80 ps,
       because branches moved by up to 23 ps against the placement
       estimates that set the pads. Closed by the ECO's ``clock`` step, which pads
       again on the routed extraction: on the final database of run
       release-1.6 the spread is 72.3 ps at SS (62.0 at TT, 60.4 at FF),
       and sign-off's port register skew is at most 30.2 ps at every
       corner.
   * - DR-34
     - The divider gate is cloned after the constraints are written, so
       ``ctl_clk`` might cover only the original gate's registers.
     - none
     - Not a fault. The constraints create ``ctl_clk`` on the output of
       every divider clone (``u_clock_div.u_gate.u_icg*``), and the plan now
       says so.
     - Run release-1.3 (sign-off timing with every divider clone).
   * - DR-35
     - The per-micron example in the budget was wrong. 13.5 ohm/um and
       0.10 fF/um give 6.75 ps for an unloaded 100 um wire, not 8.7 ps.
     - low
     - Corrected in the plan.
     - The plan's budget.
   * - DR-36
     - A tile of seven branch roots in seven channels gets seven one-load
       taps, each a stage with no fan-out, while a tile of six has none.
     - low
     - No change. Every root of such a tile passes the same number of
       stages, and the pads balance it against other tiles. Regions are
       split into groups of nearly equal size, so the six-and-one split of
       the failing case does not occur.
     - Trial tree-26.
   * - DR-37
     - The plan said that every node is reached along no more than its
       Manhattan distance, which is false for the two southern rows, whose
       path runs up the trunk to the band and back down the spine. The
       middles of two tiles lie inside the trie macro ``g_trie[7]``.
     - low
     - The plan gives the real path lengths, and says that a node that falls
       on a macro is moved to the nearest edge of its keep-out.
     - The plan's clock section.
