===========================
ULCL slice design review
===========================

The plan of the slice was reviewed against the customer's requirements before
design work started, and again after the first corrections. Each row gives a
case that failed on the plan, its severity, the fix now in the ULCL slice
design specification or the ULCL slice interface, and the testbench run
(``+test=NAME``) or flow run that shows the fix. Rows DR-17 to DR-23 were
found while the specification was written, and DR-24 onward in
implementation.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 33 16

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
     - ``commits``
   * - DR-2
     - A branch changes from a 44-byte IPv4 template to a 64-byte IPv6 one
       while a header of that branch waits behind back-pressure. The header
       is shifted by the old displacement and merged with the new template
       bytes, which overwrite its inner header.
     - high
     - Displacement, reach check, lengths and checksum come at issue from a
       template attribute copy written on the same edge as both template
       macros.
     - ``commits``
   * - DR-3
     - With no traffic after reset, the root gate stops the slot phase, so a
       context commit never gets its odd edge and the first beat 0 is lost.
       A gate enable taken from ``hdr_in_valid`` has about 205 ps to reach
       the root.
     - high
     - Slot phase, admission, ``hdr_in_ready``, beat registers and the table
       port are ungated. Root gates are enabled from registered state. A
       macro gate has no gate above it.
     - ``reset_order``
   * - DR-4
     - A sink that takes a beat on odd edges only, against one issue per slot,
       overflows the output in the third slot. One refusal of beat 1 leaves
       five beats for four places.
     - high
     - Issue against a registered count of free output places, with an output
       queue of three headers (six beat places).
     - ``backpressure``
   * - DR-5
     - The trie row sat at y 110 to 277 in a 275 um core, and the bottom row
       held 333 um of bare macro width before any channel or pin window.
     - high
     - Trie row flush with the top edge, prefix banks in facing pairs, hold
       and template macros in a block of two rows by three columns. Width and
       height sums are given for each band.
     - floorplan and global route
   * - DR-6
     - During a core reset the control port accepts a table read that no
       engine answers, and the control bus stalls. A control reset between
       the two writes of a context commit clears the staged prefix word, so
       every later header of that context fails parity.
     - high
     - AXI4-Lite ready outputs are low during either reset. The table port
       copies the target and word before its first write. The flags between
       the domains are cleared by either reset.
     - ``core_reset``, ``ctl_reset``
   * - DR-7
     - The divider toggle has no reset, so ``ctl_clk`` is unknown in a
       four-state simulation. Reset by the core reset alone, it stops
       ``ctl_clk``, and with ``ctl_rst_n`` released first the slave never sees
       a reset edge.
     - medium
     - The toggle is held low during core reset, the control reset stays
       pending until a ``ctl_clk`` edge has seen it, and the ready outputs
       are low while it is pending.
     - ``reset_order``, four-state Icarus run
   * - DR-8
     - A sender drops ``hdr_in_valid`` between beat 0 and beat 1, and the
       header is written to the hold buffer with the previous header's bytes
       64 to 127.
     - medium
     - A slot without beat 1 is cancelled and the header completes on a later
       odd edge. A beat whose ``last`` does not match its position is
       discarded and counted.
     - ``framing``
   * - DR-9
     - At a symmetric reach of 48, an IPv6 outer header with 36 bytes of
       extension headers (``L_old`` 96) and a 44-byte IPv4 template give
       d = -52, and a valid header is dropped. Growth above 28 bytes is
       impossible, so the reach on that side is wasted.
     - medium
     - The shifter covers ``-SHIFT_REACH <= d <= min(SHIFT_REACH, 28)``, and
       the reach is sized on the shrink side, where 64 loses no valid header.
     - ``drops``
   * - DR-10
     - A root gate above every group or macro gate puts two gates on a path.
       A 460 um trunk (about 200 ps), a leaf tree (about 120 ps) and two
       gates (about 60 ps each) reach 415 to 465 ps against 350 ps.
     - medium
     - No path passes more than one gate. Designed trunk at double width on
       M6 and M7, an insertion budget for each branch, measured at SS.
     - clock tree stage with the skew and insertion script
   * - DR-11
     - A header grows by d = +28 bytes. The last 28 bytes of the input window
       no longer fit in the 128-byte output, and a downstream unit that
       resumes the packet at byte 128 loses them.
     - high
     - The downstream unit continues at original byte 128 - max(d, 0). The
       valid output bytes are 0 to 128 + min(d, 0) - 1.
     - ``drops`` at d = +28 checks ``hdr_out_delta`` and the output window
   * - DR-12
     - The root gates are closed while their groups are idle, so a template
       write never clocks the attribute copy, and a synchronous reset does not
       reach the gated registers.
     - high
     - Root gates are forced open during core reset and 2 cycles after. The
       attribute copy has its own gate, enabled by template writes.
     - ``commits``, ``reset_order``, four-state Icarus run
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
     - ``core_reset``
   * - DR-15
     - ``ctl_clk`` is stopped during core reset, so the AXI4-Lite master on
       ``ctl_clk_out`` cannot be reset with the block, and ``bvalid`` and
       ``rvalid`` stay unknown after reset.
     - high
     - ``ctl_clk`` restarts with the control reset still asserted for two
       edges. New output ``ctl_rst_out_n`` resets the master. The valid
       outputs are forced low during reset.
     - ``core_reset``, ``reset_order``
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
     - clock tree stage with the skew and insertion script
   * - DR-18
     - A register stage added in ``extract`` to close timing moves the trie
       level 0 read from odd E5 to even E6, the edge on which the table port
       writes level 0, so lookups and table writes meet on one macro edge.
     - medium
     - The spare latency cycle is only spent after the SRAM reads of E14.
       The specification states why.
     - ``workload``, ``commits``
   * - DR-19
     - The hold and template block is 2 x 46.8 = 93.6 um tall against the
       84 um prefix band. Placed next to the control window it takes 10 um of
       the middle band under trie levels 6 and 7, where the hold write data
       crosses.
     - low
     - The block is flush with the south-east corner (x 302.6 to 422.4),
       under the context macro and the rewrite column.
     - floorplan and global route
   * - DR-20
     - The 145 south pins in the 20 um control window need a 0.14 um pitch,
       under three M5 tracks per pin.
     - low
     - South pins spread over the whole window between the last prefix pair
       and the hold block, about 45 um wide, about 0.3 um per pin.
     - floorplan and global route
   * - DR-21
     - A control reset of one ``core_clk`` cycle is seen by one ``ctl_clk``
       edge, so ``ctl_rst_out_n`` gives the master one reset edge, not two as
       after a core reset.
     - low
     - The control reset is held for two ``ctl_clk`` edges after its request
       ends, after either reset.
     - ``ctl_reset``
   * - DR-22
     - An IPv4 outer header with L + n >= 65,536: ``~fold(csum + L + n)``
       without the modulo differs by one from the checksum of the filled total
       length field, so model and RTL can disagree.
     - low
     - The checksum uses the filled total length T = (L + n) mod 2^16.
     - ``families``
   * - DR-23
     - ``hdr_in_ready`` is registered from ``rst``, which is asserted one edge
       after the sampled core reset. Ready is then still high in the cycle
       that ends on the first reset edge, and a beat offered there completes a
       handshake into logic that is taking the reset.
     - low
     - ``hdr_in_ready`` is cleared from the sampled core reset, one edge
       earlier, so it is low at every reset edge.
     - ``core_reset``
   * - DR-24
     - The rewrite filled the GTP-U length at template bytes 32..33 (IPv4
       outer) and 52..53 (IPv6 outer). GTP-U starts at byte 28 or 48, so
       those bytes are the TEID, and every output header carried a wrong
       TEID and the template's stale length.
     - high
     - The GTP-U length is filled at bytes 30..31 and 50..51.
     - ``drops``, ``families`` (every output byte compared)
   * - DR-25
     - The AXI4-Lite handshake gate was a ``core_clk`` register. Launched on
       an odd edge, it had 1.0 ns to the next ``ctl_clk_out`` edge, all of it
       the AXI4-Lite output budget, so the five ready and valid outputs
       failed setup.
     - high
     - The gate is a ``ctl_clk`` register that falls on the first
       ``ctl_clk`` edge that sees a reset request. The control registers take
       the reset one ``ctl_clk`` edge later.
     - run place-1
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
     - bench runs from random power-up states, four-state Icarus run
