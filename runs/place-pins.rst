=========================================
Header handshake pins at the edge middles
=========================================

Runs place-1 (commit 729aef3) and place-2 (commit b4171c9) took the full RTL
through synthesis, floorplan, global and detailed placement with 8 and 6
threads. Both synthesized 85,284 cells (16,199 flops, 15,673 swapped to SDFH
at the floorplan) on a core of 422.4 x 281.9 um at 52.95% utilization.

Place-1 placed the west and east pins in bus order from south to north, so
the handshakes ended up at the north end of each edge. Timing at SS after
detailed placement showed two groups of failing input paths besides the
egress attribute read::

  u_ingress.beat0        521 endpoints  -103.1 ps
  u_ingress.ctx_read_index              -124.9 ps
  u_rewrite.queue_beat1  191 endpoints   -66.1 ps
  u_rewrite.window_staged 182 endpoints  -66.7 ps

The worst ingress path spent 250 ps in four buffers between the hdr_in_last
pin and the first gate, because the pin was about 130 um from the ingress
control logic. hdr_in_valid and hdr_in_last arrive 400 ps into the cycle and
steer 512 beat register enables, and hdr_out_ready (500 ps) steers the output
register of the same width.

Place-2 moved the handshake, context and metadata pins to the middle of each
edge, with data bytes 0 to 31 south of them and 32 to 63 north.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Setup WNS at SS
     - -208 ps
     - -224 ps
   * - Setup TNS at SS
     - -63.6 ns
     - -8.5 ns
   * - Worst ingress endpoint
     - -124.9 ps
     - -12.8 ps
   * - Failing rewrite endpoints
     - 660
     - 0

The worst path in both runs is the egress attribute read: the read pointer
selects the head entry of the result store (64 to 1), whose branch selects
the template attribute copy (64 to 1) into ``attr_read`` (1.14 ns in
place-1). The template macro address and the drop decision that follows
the template parity check fail for the same reason. These are RTL changes,
made next. Hold slack (-13 ps) is before any hold repair.
