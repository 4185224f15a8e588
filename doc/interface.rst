==============================
ULCL slice interface
==============================

The slice receives each uplink GTP-U header as a 128-byte window, chooses a
branch for it from the inner destination address and the session's prefixes,
and sends the window on with the outer header of that branch. This document
gives what you see at the ports and registers of ``ulcl``, fully enough to
verify the block from. Byte i of any byte string (window, output, template,
prefix) is at bits ``[8i+7:8i]``. A multi-byte protocol field at byte offset o
is big-endian, ``{byte[o], byte[o+1]}``. Edges are rising ``core_clk`` edges
unless another clock is named.


Ports
=====

==================  ====  =====  ===============  ===========  ================================
Port                Dir   Width  Clock            Budget (ps)  Function
==================  ====  =====  ===============  ===========  ================================
``core_clk``        in    1                                    1.0 GHz core clock
``core_rst_n``      in    1      ``core_clk``     400          core reset, active low
``ctl_rst_n``       in    1      ``core_clk``     400          control reset, active low
``scan_en``         in    1      ``core_clk``     400          scan shift, opens every clock
                                                               gate
``scan_in``         in    16     ``core_clk``     400          scan chain inputs
``scan_out``        out   16     ``core_clk``     400          scan chain outputs
``ctl_clk_out``     out   1                                    forwarded ``ctl_clk``, 500 MHz
``ctl_rst_out_n``   out   1      ``ctl_clk``      400          reset for the AXI4-Lite master
``ctl_irq``         out   1      ``core_clk``     400          parity interrupt, active high
``hdr_in_valid``    in    1      ``core_clk``     400          west
``hdr_in_ready``    out   1      ``core_clk``     400          west
``hdr_in_data``     in    512    ``core_clk``     400          window bytes, beat 0 or beat 1
``hdr_in_last``     in    1      ``core_clk``     400          0 on beat 0, 1 on beat 1
``hdr_in_ctx``      in    11     ``core_clk``     400          context, sampled with beat 0
``hdr_in_meta``     in    24     ``core_clk``     400          metadata, sampled with beat 0
``hdr_out_valid``   out   1      ``core_clk``     500          east
``hdr_out_ready``   in    1      ``core_clk``     500          east
``hdr_out_data``    out   512    ``core_clk``     500          output bytes, beat 0 or beat 1
``hdr_out_last``    out   1      ``core_clk``     500          1 on beat 1
``hdr_out_meta``    out   24     ``core_clk``     500          header's metadata, both beats
``hdr_out_branch``  out   6      ``core_clk``     500          chosen branch, both beats
``hdr_out_delta``   out   8      ``core_clk``     500          d = L_new - L_old, two's
                                                               complement, both beats
``s_axi_awvalid``   in    1      ``ctl_clk_out``  1,000        write address valid
``s_axi_awready``   out   1      ``ctl_clk_out``  1,000        write address ready
``s_axi_awaddr``    in    12     ``ctl_clk_out``  1,000        write byte address
``s_axi_wvalid``    in    1      ``ctl_clk_out``  1,000        write data valid
``s_axi_wready``    out   1      ``ctl_clk_out``  1,000        write data ready
``s_axi_wdata``     in    32     ``ctl_clk_out``  1,000        write data
``s_axi_wstrb``     in    4      ``ctl_clk_out``  1,000        byte enables
``s_axi_bvalid``    out   1      ``ctl_clk_out``  1,000        write response valid
``s_axi_bready``    in    1      ``ctl_clk_out``  1,000        write response ready
``s_axi_bresp``     out   2      ``ctl_clk_out``  1,000        always OKAY
``s_axi_arvalid``   in    1      ``ctl_clk_out``  1,000        read address valid
``s_axi_arready``   out   1      ``ctl_clk_out``  1,000        read address ready
``s_axi_araddr``    in    12     ``ctl_clk_out``  1,000        read byte address
``s_axi_rvalid``    out   1      ``ctl_clk_out``  1,000        read data valid
``s_axi_rready``    in    1      ``ctl_clk_out``  1,000        read data ready
``s_axi_rdata``     out   32     ``ctl_clk_out``  1,000        read data
``s_axi_rresp``     out   2      ``ctl_clk_out``  1,000        always OKAY
==================  ====  =====  ===============  ===========  ================================

A budget is the external delay, and every minimum delay is 0 ps. The budgets of
the core ports count from the mean arrival of ``core_clk`` at the registers,
and those of AXI4-Lite from ``ctl_clk_out`` at its pin. The budget of
``ctl_rst_out_n`` counts from the mean arrival of ``ctl_clk`` at the control
registers, to which the forwarded clock is balanced. In the ``shift`` mode
every port is held to 400 ps against ``core_clk`` at 10 ns.

Every output except ``ctl_clk_out`` is driven by a register or, for
``hdr_out_data``, ``hdr_out_meta``, ``hdr_out_branch`` and ``hdr_out_delta``,
by a one-hot select of registers. The AXI4-Lite ready and valid outputs and
``ctl_rst_out_n`` are also gated low by the control reset. ``hdr_out_delta``
bits 1 and 0 are always 0, because d is a whole number of 4-byte words.
AXI4-Lite has no ``AxPROT``.

The scan chains are stitched after placement, so in the RTL ``scan_out`` is
0 and ``scan_in`` is not connected. Neither has a function in the ``func``
mode.


Header input
============

Beat 0 carries window bytes 0 to 63 and beat 1 bytes 64 to 127, byte 64+i at
``hdr_in_data[8i+7:8i]``. The window starts at the first byte of the outer IP
header. Bytes beyond the end of a short packet are carried through as they are.
A transfer takes place on an edge at which ``hdr_in_valid`` and
``hdr_in_ready`` are both high. ``hdr_in_valid`` may fall, and the beat may
change, before it is taken.

The block counts its edges in slots of two. ``hdr_in_ready`` is high in a
cycle that ends on an even edge when no beat 0 is held and the hold buffer has
a free entry, and in a cycle that ends on an odd edge when a beat 0 is held.
It is low otherwise. A sender without gaps therefore moves one header every
two cycles. E0 below is the even edge that accepts beat 0 and E1 the odd edge
that accepts beat 1.

Framing rules:

* A beat in beat 0 position (no beat 0 held) with ``hdr_in_last`` = 1 is
  accepted, discarded and counted in DROP_FRAMING.
* A beat in beat 1 position (beat 0 held) with ``hdr_in_last`` = 0 discards
  the held beat 0 with its context and metadata and is counted in
  DROP_FRAMING. It becomes the held beat 0 of the next header, with the context
  and metadata sampled with it.
* If beat 1 is not offered on the odd edge after beat 0, beat 0 stays held and
  the header completes on a later odd edge that accepts beat 1. For such a
  header every later edge count below starts from that odd edge as E1.
* A header is complete when beat 1 is accepted. It is then counted in
  HEADERS_IN and takes the next of the 64 hold buffer entries.

A header frees its hold buffer entry when it is issued to the output. With
``hdr_out_ready`` held low, 64 headers wait in the hold buffer and three more
fit in the output queue, so the block accepts 67 headers that are not dropped
in the lookup before ``hdr_in_ready`` stays low. Headers dropped for PARSE or
PARITY in the lookup leave without taking an output place. A header dropped for
TEMPLATE, REACH or template PARITY waits for a free output place like a sent
header, but does not keep it. No header is lost to back-pressure.


Header processing
=================

Outer header
------------

The outer headers are checked in this order, and a header that fails a check
is dropped for PARSE:

#. IPv4 (version nibble, byte 0 bits 7:4, equal to 4) with IHL (byte 0 bits
   3:0) of at least 5, protocol (byte 9) 17, and a header of 4 x IHL bytes.
   IPv6 (version 6) with next header (byte 6) 17 and a header of 40 bytes.
#. UDP, 8 bytes at the end of the IP header, with destination port 2152.
#. GTP-U at UDP + 8, with version (byte 0 bits 7:5) 1, PT (bit 4) 1 and message
   type (byte 1) 0xFF. If any of E (bit 2), S (bit 1) or PN (bit 0) is set, the
   GTP-U header is 12 bytes, otherwise it is 8 bytes. Byte 11 is the next
   extension header type only when E is set. With E = 0 there is no extension
   header and byte 11 is not read (3GPP TS 29.281, clause 5.1).
#. Extension headers, while the next type is not 0: at offset o, the length
   byte at o counts units of 4 bytes (0 is a parse error), and the next type is
   at o + 4 x length - 1. At most 4 extension headers are walked, and a fifth is
   a parse error.

No other field of the outer headers is checked. ``L_old`` is the offset of the
inner header, always a multiple of 4. The inner version nibble must be 4 or 6,
and the inner fixed header must lie inside the window: ``L_old + 20 <= 128``
for IPv4 and ``L_old + 40 <= 128`` for IPv6.

Lookup key
----------

========================  ==============================  ===============================
Field                     Inner IPv4                      Inner IPv6
========================  ==============================  ===============================
Key bytes 0..7            destination, inner bytes        destination, inner bytes
                          16..19, as key bytes 0..3       24..31
Source /64                not used                        inner bytes 8..15
Inner length n            total length, bytes 2..3        payload length, bytes 4..5,
                                                          plus 40, modulo 2^16
========================  ==============================  ===============================

Destination trie
----------------

Level k (0 to 7) is a 2048 x 39 table addressed by ``{node[2:0], key byte
k}``. Level 0 uses node 0 for inner IPv4 and node 1 for inner IPv6.

========  ==============================================================
Bits      Trie entry field
========  ==============================================================
[2:0]     child node
[3]       child valid
[9:4]     branch
[10]      branch valid
[37:11]   reserved, stored as written
[38]      parity, the XOR of bits [37:0]
========  ==============================================================

The walk starts at level 0 for every header that parses. At each level that
the walk reaches:

* If the XOR of the 39 bits is 1, the level has a parity error and the walk
  stops.
* If branch valid is set, that branch becomes the best match so far.
* If child valid is set and a next level exists for the family (levels 0 to 3
  for IPv4, 0 to 7 for IPv6), the walk goes on to the next level at the child
  node. Otherwise the walk ends, and the later levels of that header are
  neither checked nor used.

The destination matches when some level gave a valid branch, and the branch of
the deepest such level is used.

Context and source prefix
-------------------------

The context table (2048 x 39) is indexed by ``hdr_in_ctx``. The prefix word
(128 bits) of context c is in bank ``c[10:8]`` at address ``c[7:0]``.

========  ==============================================================
Bits      Context entry field
========  ==============================================================
[5:0]     local branch
[11:6]    central branch
[12]      multihomed
[20:13]   prefix parity, bit j is the XOR of prefix word bits
          [16j+15:16j]
[37:21]   reserved, 0
[38]      parity, the XOR of bits [37:0]
========  ==============================================================

========  ==============================================================
Bits      Prefix word field
========  ==============================================================
[63:0]    local prefix, byte j at bits [8j+7:8j], compared with inner
          byte 8+j
[127:64]  central prefix, same byte order
========  ==============================================================

The context parity is checked for every header that parses. The prefix word
parity is checked only when the word is used, that is for a multihomed context
with an inner IPv6 header. The multihomed bit of the entry read decides this,
also when the entry fails its own parity.

The source branch is the local branch when the context is multihomed, the inner
header is IPv6 and the local prefix equals the source /64. In every other case,
including a central prefix match, a context that is not multihomed and an
inner IPv4 header, the source branch is the central branch. The central prefix
is covered by the prefix parity but never changes the branch.

Decision and drop reasons
-------------------------

The branch is the destination match if there is one, else the source branch.
The template of that branch is read when the header is issued to the output.
A header is dropped for the first reason that applies, in this order:

=====  ============  ==========================================================
Order  Reason        Condition
=====  ============  ==========================================================
1      PARSE         the outer or inner header breaks a rule of the outer
                     header section
2      PARITY        parity error in a trie level that the walk reached, the
                     context entry, or the prefix word when used
3      TEMPLATE      the branch's template has valid = 0
4      REACH         d < -SHIFT_REACH or d > min(SHIFT_REACH, 28), where
                     d = L_new - L_old
5      PARITY        the template word has a parity error
=====  ============  ==========================================================

``SHIFT_REACH`` is 64. A dropped header gives no output beats and is counted
once, in the counter of its reason. Headers leave in arrival order, with dropped
ones removed. Because a template holds at most 64 bytes and the shortest outer
header that parses is 36 bytes, a valid template can grow a header by at most
28 bytes, whatever the reach.

Each check sets its bit of PARITY_STATUS when it fails, so one header can set
several bits. It sets the bit at the latest on the edge on which the header's
drop is counted. The lookup checks are made only for a header that parses, and
the template check only for a header that no earlier reason dropped.


Header output
=============

Output bytes
------------

A transfer takes place on an edge at which ``hdr_out_valid`` and
``hdr_out_ready`` are both high. ``hdr_out_valid`` and the beat stay until the
transfer. Beat 0 carries output bytes 0 to 63 and beat 1 bytes 64 to 127, with
``hdr_out_last`` = 1 on beat 1. ``hdr_out_meta``, ``hdr_out_branch`` and
``hdr_out_delta`` are the same on both beats.

With L = ``L_new`` (the template length), ``L_old`` and d = L - ``L_old``, output
byte i is:

* template byte i, for i < L, with the fields below filled in,
* window byte i - d, for L <= i < 128 and i - d < 128,
* 0, for i - d >= 128.

The valid bytes of the output window are 0 to 128 + min(d, 0) - 1. The
downstream unit must continue the packet after the window at original byte
128 - max(d, 0). When the header grows (d > 0), the last d bytes of the input
window do not fit and are taken again from the packet. When it shrinks, the
last -d bytes of the output window are zero and are not part of the packet.

Fields filled
-------------

All sums are modulo 2^16, with n the inner length from the lookup key table. A
field is filled only where it lies below L.

==============  ===============  ==============================================
Outer family    Bytes            Value
==============  ===============  ==============================================
IPv4            2..3             total length T = L + n
IPv4            10..11           header checksum, ~fold(csum + T)
IPv4            24..25           UDP length, L - 20 + n
IPv4            30..31           GTP-U length, L - 36 + n
IPv6            4..5             payload length, L - 40 + n
IPv6            44..45           UDP length, L - 40 + n
IPv6            50..51           GTP-U length, L - 56 + n
==============  ===============  ==============================================

``fold`` adds the carries above bit 15 back into the low 16 bits until none is
left. csum is taken from the template attributes. Every other byte (TEID, QFI,
flags, UDP checksum) is the template's own. An IPv4 template must have a
20-byte header (IHL 5) and an IPv6 template no extension header, because the
field offsets are fixed.

Timing
------

With no gaps at the input and ``hdr_out_ready`` high, a header whose beat 0 is
accepted at E0 is issued at E14, and its output beat 0 is transferred at E17
and beat 1 at E18. The block sustains one header per two cycles, also during
table writes.


Tables
======

Template
--------

Each of the 64 templates, indexed by branch, holds bytes 0 to 63 and these
attributes:

===========  ======  ==========================================================
Attribute    Width   Content
===========  ======  ==========================================================
len          7       ``L_new`` in bytes, a multiple of 4 from 28 to 64
v6           1       outer family, 1 for IPv6
valid        1       0 drops every header of this branch (TEMPLATE)
csum         16      one's complement sum of template bytes 0..19 as 10
                     big-endian words, with the words at bytes 2..3 and
                     10..11 taken as 0, computed at commit
parity       8       bit j is the XOR of template bits [64j+63:64j],
                     computed at commit
===========  ======  ==========================================================

A length that is not a multiple of 4 from 28 to 64 gives undefined output bytes
for that branch.

Commands
--------

You write a table entry by staging it in TABLE_WDATA0 to TABLE_WDATA15
(word bits ``[32i+31:32i]`` in TABLE_WDATAi), selecting the entry in
TABLE_SELECT and writing TABLE_COMMAND. The hardware adds the parity and
checksum fields.

=========  ==================================  ======================================
Kind       Staged                              Added by the hardware
=========  ==================================  ======================================
Trie       TABLE_WDATA0..1 = entry [37:0]      bit 38
Context    TABLE_WDATA0..3 = prefix word       prefix parity [20:13], zero [37:21],
           [127:0], TABLE_WDATA4[12:0] =       parity [38]
           context entry [12:0]
Template   TABLE_WDATA0..15 = bytes 0..63,     csum, parity
           TEMPLATE_ATTR = len, v6, valid
=========  ==================================  ======================================

For example, template byte 0 (0x45 for an IPv4 outer header) is
TABLE_WDATA0[7:0], and the first byte of a local prefix is TABLE_WDATA0[7:0] of
a context commit.

A command takes the staged words, TABLE_SELECT, TEMPLATE_ATTR and
PARITY_INJECT in the ``core_clk`` cycles after its TABLE_COMMAND write takes
effect, before any later AXI4-Lite write can take effect. While PARITY_INJECT
has a bit set, every commit of that kind stores a wrong parity: the trie entry
bit 38, the context entry bit 38, the prefix parity bit 0 (context bit 13), or
the template parity bit 0. The context bit 38 is computed after the prefix
parity is inverted, so a prefix injection alone fails only the prefix check.

A command of kind 3 is acknowledged and accesses no table. A readback places
the entry in the readback registers:

=========  ==================================================================
Kind       Readback
=========  ==================================================================
Trie       TABLE_RDATA0..1 = raw 39-bit entry
Context    TABLE_RDATA0..3 = prefix word, TABLE_RDATA4..5 = raw 39-bit
           context entry
Template   TABLE_RDATA0..15 = bytes 0..63, TABLE_RATTR, TABLE_RCSUM
=========  ==================================================================

Every command clears TABLE_RDATA, TABLE_RATTR and TABLE_RCSUM on the edge
that takes it. They therefore read 0 while a readback runs, until busy reads
0, and after a write commit or a kind 3 command. After a readback, the
registers that its kind does not name in the table above are undefined.

Contents at power-up
--------------------

The tables hold unknown data at power-up, and no reset writes them. Before
headers arrive you must write every entry that a walk can reach: the level 0
entries of nodes 0 and 1 for every first key byte that can occur and every
entry that a valid child pointer leads to. You must also write the context
entry of every context in use with its prefix word, and the template of every
branch that can be chosen. An entry that a header uses but that was never
written gives an undefined branch and drop reason.


Registers
=========

The AXI4-Lite byte address is 12 bits. Every access is to a whole 32-bit
register, so address bits 1 and 0 are ignored. Unmapped addresses read 0 and
ignore writes. Writes to RW registers honour ``wstrb`` per byte. W1C and command
registers act on the bytes enabled. Bits not listed read 0.

=============  =================  ======  =====================================================
Offset         Name               Access  Fields
=============  =================  ======  =====================================================
0x000          ID                 RO      0x554C_0100
0x004          PARITY_STATUS      W1C     [7:0] trie level 0..7, [8] context, [9] prefix,
                                          [10] template
0x008          IRQ_ENABLE         RW      [10:0] as PARITY_STATUS
0x00C          PARITY_INJECT      RW      [0] trie, [1] context, [2] prefix, [3] template
0x010          TABLE_SELECT       RW      [10:0] index, [14:12] trie level, [17:16] kind
                                          (0 trie, 1 context with its prefix word,
                                          2 template with index[5:0] as branch, 3 none)
0x014          TABLE_COMMAND      W/R     write, byte 0: [0] write commit, [1] readback,
                                          both = write commit. read: [31] busy
0x018          TEMPLATE_ATTR      RW      [6:0] length in bytes, [8] outer IPv6, [9] valid
0x020          HEADERS_IN         RO      headers completed at the input
0x024          HEADERS_OUT        RO      headers sent on ``hdr_out``
0x028          DROP_FRAMING       RO      framing errors
0x02C          DROP_PARSE         RO      headers dropped for PARSE
0x030          DROP_PARITY        RO      headers dropped for PARITY, lookup or template
0x034          DROP_REACH         RO      headers dropped for REACH
0x038          DROP_TEMPLATE      RO      headers dropped for TEMPLATE
0x040..0x07C   TABLE_WDATA0..15   RW      staged word bits [32i+31:32i]
0x080..0x0BC   TABLE_RDATA0..15   RO      readback word bits [32i+31:32i]
0x0C0          TABLE_RATTR        RO      template readback: [6:0] len, [8] v6, [9] valid,
                                          [23:16] parity
0x0C4          TABLE_RCSUM        RO      template readback: [15:0] csum
=============  =================  ======  =====================================================

The RW registers, TABLE_RDATA, TABLE_RATTR and TABLE_RCSUM read 0 after either
reset. The counters are 32 bits wide and wrap. They and PARITY_STATUS are
cleared by a core reset only. A counter changes on these edges:

==============  ==============================================================
Counter         Edge
==============  ==============================================================
HEADERS_IN      the edge after the one that accepts beat 1 (E2)
HEADERS_OUT     the edge after the one that transfers beat 1 on ``hdr_out``
DROP_FRAMING    the edge after the one that accepts the beat
Header drops    three edges after the issue (E17 for a header issued at E14)
==============  ==============================================================

When the block is idle, HEADERS_IN equals HEADERS_OUT plus the four header drop
counters.

``ctl_irq`` is high one edge after any PARITY_STATUS bit whose IRQ_ENABLE bit
is set, and low one edge after no such bit is left.

A write of TABLE_COMMAND with byte 0 enabled and bit 0 or bit 1 set starts the
command if busy reads 0, and is ignored otherwise, still with an OKAY response.
A read of TABLE_COMMAND whose address is taken on or after the edge that raises
that write's ``bvalid`` returns busy = 1 until the command has finished.
Readback data is valid when busy reads 0. Without a reset, busy reads 0 for a
read whose AR handshake is 6 or more edges after the edge that raises the
command's ``bvalid``.

AXI4-Lite handshakes
--------------------

AW and W may arrive in either order and in different cycles. The slave holds
one write address and one write data word. A write takes effect on the first
``ctl_clk_out`` edge after both have been taken and after the previous write
response has been taken, and ``bvalid`` rises on that edge. While ``bvalid`` waits for ``bready``, the
next AW and W can be taken and wait in turn. The slave takes one read address
at a time. The register is read on the ``ctl_clk_out`` edge after the AR
handshake, and ``rvalid`` rises on that edge. ``arready`` stays low until the R
handshake. ``bvalid`` and ``rvalid`` stay high, and ``rdata`` stays unchanged,
until the matching ready. ``awready`` and ``wready`` rise again on the edge at
which the held write takes effect, and ``arready`` on the edge of the R
handshake.


Concurrent requests
===================

A table commit is atomic per entry, and one command runs at a time. The table
port writes and reads each macro only on the edges that lookups of that macro
do not use, so a table access and a lookup never share an edge. Level k of the
trie is read by lookups at E5+k, the context table at E1, the prefix banks at
E2 and the template macros at the issue edge (E14).

===================================  =========================================================
Requests that meet                   Outcome
===================================  =========================================================
AXI4-Lite write and read of the      The read returns the new value if its AR handshake is on
same register                        or after the edge that raises the write's ``bvalid``, and
                                     the old value if it is earlier, for example on the edge
                                     that takes the last of AW and W. A PARITY_STATUS clear
                                     is seen by a read whose AR is one ``ctl_clk_out`` edge
                                     later still.
Staging registers, TABLE_SELECT,     A command takes them before any later write can take
TEMPLATE_ATTR or PARITY_INJECT       effect. The later write goes into the next command, so
written after TABLE_COMMAND          you can stage while busy reads 1.
Trie write and lookup of the same    The lookup sees the entry as of its own read edge, old
entry                                before the write edge and new after it.
Route over several trie entries,     The lookup can see any mix of old and new entries, each
updated by several commits           as of its own level's read edge. To avoid a mix, write
                                     the entries that no child pointer reaches yet before the
                                     entry that points to them.
Context commit and a header of       The context entry is written on an even edge W and the
that context                         prefix word on W+1. A header whose context read (E1) is
                                     before W sees old entry and old prefix, one from W+1 on
                                     sees both new.
Template commit and headers of       B0, B1 and the attributes are written on one odd edge.
that branch                          A header issued before that edge uses the old template
                                     and old attributes, one issued after uses the new ones,
                                     however long it waited.
Readback and lookup of the same      Each sees the table as of its own edge, and the readback
entry                                never changes the data that the lookup registers.
Counter read while it counts         The value held before the ``ctl_clk`` edge that loads
                                     ``rdata``, so a change on that edge is not seen.
                                     Counters are not captured together, so two reads can
                                     come from different edges.
Parity error and W1C clear of the    The bit stays set. The set wins.
same PARITY_STATUS bit on one edge
===================================  =========================================================


Resets
======

Both resets are synchronous and active low, sampled on ``core_clk``. No port
accepts a transfer while the logic behind it is in reset. A reset never writes
a table, so the tables keep their contents through either reset.

The AXI4-Lite ready and valid outputs and ``ctl_rst_out_n`` fall on the edge
after a reset is sampled, through a path whose setup check is left out of the
constraints, and they rise only on a ``ctl_clk`` edge. A ``ctl_clk_out`` edge
one cycle after that fall (Q = R+2 or C+2 below) may therefore see the old
value at the master.

A write whose AW and W were both taken still takes effect on the edge that
section AXI4-Lite handshakes gives, also when a reset holds ``bvalid`` low at
the port on that edge. The tables below call that edge the one that raises its
``bvalid``. A write whose last handshake is at R or C can so take effect at
R+2 or C+2.

Core reset
----------

Let R be the first edge at which ``core_rst_n`` is sampled low and H the first
later edge at which it is sampled high. The core reset is in effect at edges
R+2 through H+8, so a pulse of any length resets the block for at least 8
edges. The first edge after the reset is F = H+9, and F is an even edge.

===========================  =====================================================
Where                        Outcome
===========================  =====================================================
``hdr_in`` at R, R+1         Transfers take place as usual, and their headers are
                             lost to the reset.
``hdr_in``, R+2 to F+1       ``hdr_in_ready`` is low. It falls on R+1.
``hdr_out`` at R+2           The beat offered in the cycle that ends on R+2, also
                             one first offered on R+1, may still be transferred.
``hdr_out``, R+3 to H+8      ``hdr_out_valid`` is low. A header whose beat 0 was
                             transferred gets no beat 1.
Headers in flight            Discarded, not counted.
Counters, PARITY_STATUS      Cleared.
Table command                A command whose TABLE_COMMAND write takes effect (the
                             edge that raises its ``bvalid``) at or before R+1
                             completes (its last write at most 4 edges after that
                             edge) before the table port takes the reset. A later
                             one is dropped.
``ctl_clk_out``              If it was running, exactly one rising edge at R+1 or
                             R+2. No rising edge from R+3 to F. It restarts with
                             rising edges at F+1, F+3, F+5 and so on.
AXI4-Lite ready and valid    Low from R+1, also at power-up. Let Q be the
outputs                      ``ctl_clk_out`` edge at R+1 or R+2. A handshake at
                             Q = R+1 completes as usual. At Q = R+2 the slave
                             takes no transfer. No handshake completes after Q up
                             to F+5. A response not yet taken is lost.
Control registers            Reset at F+3 and F+5, and also at F+1 when Q = R+2.
``ctl_rst_out_n``            Low from R+1 to F+5, also at power-up, and high
                             after F+5. The master samples it low at every
                             ``ctl_clk_out`` edge after Q up to F+5, so at least
                             on F+1, F+3 and F+5.
First cycles after reset     ``hdr_in_ready`` is high first in the cycle that
                             ends on F+2, so a beat 0 offered from the first
                             cycle after the reset is accepted at F+2. The first
                             AXI4-Lite handshake can complete at F+7.
                             ``hdr_out_valid`` stays low until a header has
                             passed the pipeline.
===========================  =====================================================

A core reset resets the whole block, so the AXI4-Lite master on
``ctl_clk_out`` must be idle or reset with it. ``ctl_rst_out_n`` is provided for
that.

Control reset
-------------

A control reset alone (``ctl_rst_n`` low, ``core_rst_n`` high) resets the
AXI4-Lite slave, the RW registers, the readback registers and the request and
acknowledge flags between the domains. The datapath, the tables, the counters
and PARITY_STATUS go on as before.

Let C be the first edge at which ``ctl_rst_n`` is sampled low and D the first
later edge at which it is sampled high. Let Q be the first ``ctl_clk_out``
rising edge at or after C+1 (Q is C+1 or C+2), and K1, K2, K3 and K4 the first
four ``ctl_clk_out`` rising edges after D. A pulse of one cycle has D = C+1.

===========================  =====================================================
Where                        Outcome
===========================  =====================================================
AXI4-Lite ready and valid    Low from C+1. A handshake at Q = C+1 completes as
outputs                      usual. At Q = C+2 the slave takes no transfer. No
                             handshake completes after Q up to K3. A response
                             not yet taken is lost.
Control registers            Reset at every ``ctl_clk_out`` edge from the second
                             one at or after C+2 through K3, so at least on K2
                             and K3.
``ctl_rst_out_n``            Low from C+1 and high after K3. The master samples
                             it low at every ``ctl_clk_out`` edge after Q up to
                             K3, so at least on K1, K2 and K3.
``ctl_irq``                  Low from the edge after IRQ_ENABLE is cleared.
Table command                A command whose TABLE_COMMAND write takes effect (the
                             edge that raises its ``bvalid``) at or before C+1
                             completes. A later one is dropped. busy reads 0 after
                             the reset.
PARITY_STATUS clear          A clear that takes effect before the control registers
                             take the reset still acts.
Readback in flight           Lost. TABLE_RDATA reads 0.
``hdr_in``, ``hdr_out``      Unaffected. Headers keep flowing at full rate.
First cycle after the reset  The first AXI4-Lite handshake can complete at K4,
                             and a new command waits for any command still
                             running to finish.
===========================  =====================================================

When both resets are asserted, the core reset sequence applies. Once both are
released, either order of release leaves the block in the same state.
