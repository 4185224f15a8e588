===========================
Shift reach trial synthesis
===========================

Runs synth-48, synth-64 and synth-96 synthesized the full design with the
flow's synthesis settings (yosys with slang, ABC mapping for the slow corner,
LVT, RVT and SLVT, no adder map) at three values of ``SHIFT_REACH``. synth-64
is the synthesis of run place-5 (commit 05b1ff1); the other two changed only
the package value in a copy of that commit's RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - SHIFT_REACH
     - Cells
     - Cell area (um2, with the 23 macros)
   * - synth-48
     - 48
     - 84,221
     - 61,470
   * - synth-64
     - 64
     - 86,225
     - 61,616
   * - synth-96
     - 96
     - 86,206
     - 61,598

The counts include the 23 macros and the 29 clock gates. No value in the
accepted range comes near the planned 48,000 cells. The word shifter is a
small part of the design next to its storage (result store, output queue,
template attribute copy and table staging), and ASAP7 has no flip-flop with
an enable, so every held register also costs a multiplexer. The reach stays
at 64, the smallest reach that loses no valid header. A reach of 48 saves
2,004 cells (2.3%) and drops the valid headers whose outer header shrinks by
more than 48 bytes.
