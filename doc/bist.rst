.. ============================================================================
.. bist.rst  Memory BIST of the lookup block for chip test
.. ============================================================================

=========================
Mafikeng-TCAM Memory BIST
=========================

Mafikeng-TCAM holds its rules in 32 fakeram_256x128 macros, eight in each of
its four tiles. Each tile has a BIST engine that runs March C- with two data
backgrounds on its eight macros, and a sequencer in the spine starts the
four engines in the same cycle and gathers one fail bit per macro. Software
runs the BIST through the register port on reg_clk, and the run itself takes
5,126 core_clk cycles (Mafikeng-TCAM Interface Specification, section 3.5). Register addresses are word addresses. Ports,
registers and ordering rules are given in full in the Mafikeng-TCAM
Interface Specification.

1. Algorithm
============

Every engine runs the March C- elements up (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0) and up or down (r0) over the 256 words of its
macros, one operation per cycle, on all eight macros at once. Here 0 is the
background word and 1 its complement. The first pass uses a checkerboard
background (0x5555... at even addresses, 0xAAAA... at odd ones) and the
second pass all zeros. Each macro's collar compares every read with the
expected word and sets a sticky fail bit on any difference. The fail bits
are cleared when a run starts.

2. Registers
============

The registers used by the BIST are given in the following table.

======= ============ ====== ===========================================================
Address Name         Access Contents
======= ============ ====== ===========================================================
0x0001  STATUS       RO/W1C [0] BIST_RUNNING, [1] BIST_DONE, [2] BIST_FAIL
0x0004  BIST_CONTROL RW     Write [0] = 1 starts a run. Read [0]: a run is in progress
0x0005  BIST_RESULT  RO     [31:0] fail bit of each macro in the last run (section 4)
0x0006  BIST_CYCLES  RO     [15:0] core_clk cycles of the last run
======= ============ ====== ===========================================================

BIST_DONE is set when a run ends and cleared when the next run starts.
BIST_FAIL is the OR of the 32 bits of BIST_RESULT. Core reset clears
BIST_DONE, BIST_RESULT and BIST_CYCLES. A write of BIST_CONTROL with bit 0
clear has no effect.

3. Operation
============

A run is started and read out in the following steps.

1. Write 0x0000_0001 to BIST_CONTROL. The start waits until any repair in
   progress has finished, holding off new repairs, and the write is
   acknowledged once the tiles have been started.
2. Read STATUS until BIST_DONE (bit 1) is 1. BIST_RUNNING (bit 0) is 1 from
   the start until the end of the run. The first read that can show
   BIST_DONE comes one run length, 5,126 core_clk cycles, after the
   acknowledge.
3. Read BIST_RESULT. A 1 marks a macro that failed. STATUS bit 2 gives the
   same result as one bit.
4. Read BIST_CYCLES for the length of the run.

A write of BIST_CONTROL while a run is in progress is acknowledged without
effect. BIST_RESULT and BIST_CYCLES hold the figures of the last completed
run until the next run ends.

4. Results
==========

The fail bit of tile t, copy c (0 active, 1 shadow) and slot s is
BIST_RESULT bit t x 8 + c x 4 + s. The tiles are numbered 0 u_tile_sw,
1 u_tile_nw, 2 u_tile_se and 3 u_tile_ne. Each macro is named in the
netlists by its tile instance and its instance in the tile netlist, as given
in the following table.

==== ========= ====== ==== ============================================
Bit  Tile      Copy   Slot Macro instance
==== ========= ====== ==== ============================================
0    u_tile_sw active 0    u_tile_sw/g_slot[0].u_active.u_sram.u_macro
1    u_tile_sw active 1    u_tile_sw/g_slot[1].u_active.u_sram.u_macro
2    u_tile_sw active 2    u_tile_sw/g_slot[2].u_active.u_sram.u_macro
3    u_tile_sw active 3    u_tile_sw/g_slot[3].u_active.u_sram.u_macro
4    u_tile_sw shadow 0    u_tile_sw/g_slot[0].u_shadow.u_sram.u_macro
5    u_tile_sw shadow 1    u_tile_sw/g_slot[1].u_shadow.u_sram.u_macro
6    u_tile_sw shadow 2    u_tile_sw/g_slot[2].u_shadow.u_sram.u_macro
7    u_tile_sw shadow 3    u_tile_sw/g_slot[3].u_shadow.u_sram.u_macro
8    u_tile_nw active 0    u_tile_nw/g_slot[0].u_active.u_sram.u_macro
9    u_tile_nw active 1    u_tile_nw/g_slot[1].u_active.u_sram.u_macro
10   u_tile_nw active 2    u_tile_nw/g_slot[2].u_active.u_sram.u_macro
11   u_tile_nw active 3    u_tile_nw/g_slot[3].u_active.u_sram.u_macro
12   u_tile_nw shadow 0    u_tile_nw/g_slot[0].u_shadow.u_sram.u_macro
13   u_tile_nw shadow 1    u_tile_nw/g_slot[1].u_shadow.u_sram.u_macro
14   u_tile_nw shadow 2    u_tile_nw/g_slot[2].u_shadow.u_sram.u_macro
15   u_tile_nw shadow 3    u_tile_nw/g_slot[3].u_shadow.u_sram.u_macro
16   u_tile_se active 0    u_tile_se/g_slot[0].u_active.u_sram.u_macro
17   u_tile_se active 1    u_tile_se/g_slot[1].u_active.u_sram.u_macro
18   u_tile_se active 2    u_tile_se/g_slot[2].u_active.u_sram.u_macro
19   u_tile_se active 3    u_tile_se/g_slot[3].u_active.u_sram.u_macro
20   u_tile_se shadow 0    u_tile_se/g_slot[0].u_shadow.u_sram.u_macro
21   u_tile_se shadow 1    u_tile_se/g_slot[1].u_shadow.u_sram.u_macro
22   u_tile_se shadow 2    u_tile_se/g_slot[2].u_shadow.u_sram.u_macro
23   u_tile_se shadow 3    u_tile_se/g_slot[3].u_shadow.u_sram.u_macro
24   u_tile_ne active 0    u_tile_ne/g_slot[0].u_active.u_sram.u_macro
25   u_tile_ne active 1    u_tile_ne/g_slot[1].u_active.u_sram.u_macro
26   u_tile_ne active 2    u_tile_ne/g_slot[2].u_active.u_sram.u_macro
27   u_tile_ne active 3    u_tile_ne/g_slot[3].u_active.u_sram.u_macro
28   u_tile_ne shadow 0    u_tile_ne/g_slot[0].u_shadow.u_sram.u_macro
29   u_tile_ne shadow 1    u_tile_ne/g_slot[1].u_shadow.u_sram.u_macro
30   u_tile_ne shadow 2    u_tile_ne/g_slot[2].u_shadow.u_sram.u_macro
31   u_tile_ne shadow 3    u_tile_ne/g_slot[3].u_shadow.u_sram.u_macro
==== ========= ====== ==== ============================================

5. Run time
===========

A run takes 2 x 10 x 256 = 5,120 operation cycles, plus a few cycles of
start and read drain. BIST_CYCLES counts core_clk cycles from the cycle in
which the spine starts the tiles to the cycle in which the last tile reports
done, and saturates at 0xFFFF. It reads 5,126 in every run. The
specification's limit is 6,000 cycles. The register port adds its own
crossing at the start and at each STATUS read, at most 10 reg_clk cycles for
each access.

6. Traffic during a run
=======================

Lookups are accepted as usual during a run and leave with the usual latency
of 11 cycles. Lookups sampled after the acknowledge of the start are marked
when they reach the memories and return result_error 1, result_hit 0 and
result_rule 0. Lookups sampled after a STATUS read that shows BIST_DONE are
not marked. Lookups in between may be either.

Register accesses during a run are given in the following table.

=============================== ==========================================================
Access                          Outcome
=============================== ==========================================================
RULE_COMMAND, READBACK_COMMAND  Acknowledged without effect, STATUS COMMAND_REJECTED set
FENCE, fence or unfence         Acknowledged at once without effect, STATUS FENCE_REJECTED
                                set
SELECT_LOW, SELECT_HIGH         Read and written as usual
BIST_CONTROL write              Acknowledged without effect
STATUS, BIST_CONTROL read       Show the run in progress
=============================== ==========================================================

7. End of a run
===============

When a run ends, BIST_DONE is set and BIST_RESULT and BIST_CYCLES are
loaded. Every fence, spill slot and repair is cleared, and the record of
buckets whose shadow load failed is emptied. Every macro then holds
all-zero words, which are empty entries with correct parity, so lookups
miss without error until rules are written again. The rules held before the
run are lost and must be written again by software.

8. Spare cells
==============

From release 1.3 on, both levels hold spare cells for metal-only changes
(Mafikeng-TCAM Design Specification, section 14). They take no part in the
BIST: the BIST tests the 32 macros alone, and the spare flops are tested by
scan, on whose chains they stand. An unused spare gate has its inputs tied
low and its output open, so it changes none of the BIST's paths, and the
memory collars, the BIST engine and the sequencer are those of release 1.2.
Release 1.3.1's change uses spares of the spine's repair unit and register
core only; it leaves the BIST's sequence, results and run time as they are,
and the BIST runs on its final netlist in sign-off.
