.. ============================================================================
.. specification.rst  Design specification of the lookup block
.. ============================================================================

==================================
Mafikeng-TCAM Design Specification
==================================

Mafikeng-TCAM is the algorithmic TCAM lookup of a switch ASIC, built in ASAP7
for a 1.0 GHz core clock. A 52-bit key with a 12-bit tag enters on the south
edge, is looked up in four tiles of SRAM buckets, and the lowest matching
rule ID leaves on the north edge exactly 11 cycles later. The four tiles are
one hardened block, placed twice as drawn and twice mirrored about a
vertical spine. The spine holds the key input, the register port, the repair
logic with its spill table, the result merge and the BIST sequencer. What is
seen at the ports and in the registers is given in the Mafikeng-TCAM
Interface Specification, which this document does not repeat.

1. Organization
===============

1.1 Levels
----------

The block is signed off at two levels, given in the following table.

========= ========== =============================================================
Level     Top module Contents
========= ========== =============================================================
tcam_tile tcam_tile  select register and bucket index, 2 x SLOTS macros with BIST
                     collars, slot compare, priority, tile control, BIST engine
tcam_top  tcam_top   spine logic (tcam_spine, placed flat) and the tiles u_tile_sw,
                     u_tile_nw, u_tile_se and u_tile_ne
========= ========== =============================================================

SLOTS, the entry slots per bucket, is 4. The first synthesis counted the
cells (section 11). SLOTS = 5 is excluded with this 8-entry spill table,
because the table would hold only one bucket and a software fence could then
never leave room for a repair (Mafikeng-TCAM Design Review, case S2). The
five-slot derivative of section 17 has a 10-entry table. Every size follows
from tcam_pkg.

========================= ===================== ==========
Quantity                  Rule                  SLOTS = 4
========================= ===================== ==========
Rules                     4 x 256 x SLOTS       4,096
Macros                    8 x SLOTS             32
Spill table buckets       8 / SLOTS             2
========================= ===================== ==========

1.2 Units
---------

The RTL units are listed in the following table, one module per file.

===================== ========= ==============================================================
Module                Level     Function
===================== ========= ==============================================================
tcam_pkg              both      sizes, field positions, opcodes, register map
tcam_sram             tile      wrapper of fakeram_256x128
tcam_mem_collar       tile      BIST collar: input multiplexers, read-data register,
                                comparator, sticky fail bit
tcam_clock_gate       both      wrapper of the kit's integrated clock gate
tcam_sync             top       two-flop synchronizer
tcam_reset_sync       both      reset synchronizer with two retiming flops
tcam_tile             tile      tile top
tcam_tile_index       tile      select register, bucket index, slot address registers
tcam_tile_slot        tile      one active and one shadow collar with slot compare
tcam_tile_priority    tile      lowest rule over the slots, tile result register
tcam_tile_control     tile      command decode, entry register, idle-cycle writes,
                                fence table, shadow read and copy
tcam_bist_engine      tile      March C- address and data sequencer
tcam_spine            top       spine top
tcam_key_input        top       key input registers, fan-out, delayed key and tag
tcam_reg_port         top       reg_clk side of the register port
tcam_reg_core         top       core side of the handshake, register decode, staging
tcam_command          top       command bus to the tiles and response collection
tcam_repair           top       parity repair and software fence control
tcam_spill            top       8-entry spill table and its compare
tcam_merge            top       merge of tile and spill results, output registers
tcam_bist_sequencer   top       BIST start, done and per-macro results
tcam_error_count      top       ERROR_COUNT fields, from release 1.1
tcam_top              top       block top
===================== ========= ==============================================================

2. Lookup pipeline
==================

The lookup pipeline has 11 register ranks, the macro's address latch among
them, so the latency is 11 cycles from the edge that samples key_valid to the
edge at which the downstream block samples result_valid. The ranks are given
in the following table.

==== =============== =================================================================
Edge Where           Register
==== =============== =================================================================
0    spine, south    key, tag and valid input registers
1    tile, pin edge  tile key register
2    tile, pin edge  bucket index (eight 52:1 selections), one copy for each slot's
                     address
3    slot channel    macro address latch, BIST collar multiplexer in front; fence
                     and BIST marks sampled
4    slot channel    read-data register in the collar
5    slot channel    slot match, parity error and rule ID
6    tile, pin edge  tile result: lowest rule ID, hit, parity error, fenced, BIST mark,
                     bucket index
7    spine, centre   tile results captured; each spill entry's match against the key,
                     registered with its loaded flag, owner and rule ID
8    spine           spill owner check and first merge level
9    spine           final merge and error flag
10   spine, north    result output registers
==== =============== =================================================================

No stage can be added, so the key fan-out from edge 0 to the farthest tile
key register (about 190 um) and the result path from edge 9 to the output
registers must each fit in one cycle. A lookup samples its fence state and
BIST mark at edge 3 and the spill contents, loaded flags and owners all at
edge 7, and carries them to the merge, so that every lookup takes the same
path whatever its outcome.

3. Tile
=======

3.1 Tile pins
-------------

Every tile pin sits on the spine-facing edge. Every input is captured by a
register in the tile's first rank and every output comes from a register, so
the tile's port budgets are half a cycle each way (section 10). The pins are
given in the following table.

============== ==== ========== =================================================================
Pin            Dir  Width      Meaning
============== ==== ========== =================================================================
core_clk       in   1          core clock
core_rst_n     in   1          synchronous reset from the spine, active low, registered once
key_valid      in   1          lookup present (from the spine's edge-0 register)
key_value      in   52         key
lookup_valid   out  1          edge-6 result present
lookup_hit     out  1          some slot matched
lookup_rule    out  15         lowest matching rule ID, 0 without a hit
lookup_error   out  1          some slot failed parity (never with lookup_bist)
lookup_fenced  out  1          the bucket was fenced at edge 3
lookup_bist    out  1          the lookup was marked by the BIST at edge 3
lookup_bucket  out  8          bucket index of the lookup
cmd_valid      in   1          command beat present
cmd_opcode     in   4          command code (section 3.3)
cmd_data       in   32         command data
rsp_valid      out  1          read data beat present
rsp_data       out  32         read data beat
rsp_write_done out  1          one-cycle pulse: a rule write has reached both copies
rsp_copy_done  out  1          one-cycle pulse: a copy has reached the active copy and its
                               fence bit is clear
bist_start     in   1          one-cycle pulse: start a run
bist_done      out  1          high from the end of a run until the next start; 0 after reset
bist_fail      out  2 x SLOTS  sticky fail bit per macro, bit c x SLOTS + s; cleared at start
scan_en        in   1          scan shift enable
test_mode      in   1          test mode
scan_in        in   6          scan chain inputs
scan_out       out  6          scan chain outputs
============== ==== ========== =================================================================

When lookup_valid is 0, every other lookup output is 0. A BIST-marked
lookup has lookup_hit 0, lookup_rule 0, lookup_error 0 and lookup_fenced 0.

3.2 Memories and collars
------------------------

Each slot has an active macro, read by every lookup, and a shadow macro,
read only by loads, readbacks and copies. Both sit behind tcam_sram inside a
tcam_mem_collar. The collar holds the multiplexers that select between the
functional and the BIST address, chip enable, write enable and data, the
128-bit read-data register (edge 4), the comparator against the BIST's
expected data and a sticky fail bit. Every collar cell is placed within
15 um of its macro's pin edge. Address flop to macro pin and macro pin to
read-data register are single-cycle paths with no exception.

The active macro is enabled at every edge 3 that carries a lookup, and is
written only at an edge 3 that carries none (an idle cycle), by a rule write
or a copy. It is enabled at no other edge outside a BIST run, because a
needless access costs about 3.2 mW. The shadow macro's clock is gated by
tcam_clock_gate and runs only in cycles with a shadow access or a BIST run,
except while scan_en or test_mode is high. The gate's test enable then holds
it open in every cycle, as it holds every clock gate of the block (section
8), and the macro sees clock edges with its chip enable low. The testbench
checks these rules at each of the 32 macros in every run, with test mode
left out of the clock rule. The shadow collar's read-data register holds its
word until the next shadow read, and it feeds the active macro's write data
for copies, so the 128-bit buses never leave the slot channel.

The fakeram_256x128 model of the kit ORs a write into the old word. The
project's own model writes the word, and lets the testbench plant a stuck bit
in one macro.

3.3 Commands
------------

The spine sends commands on cmd_valid, cmd_opcode and cmd_data, one beat a
cycle, and never sends a command that the tile cannot take in that cycle.
The command codes are given in the following table. Fields of cmd_data
are bucket [7:0], slot [10:8], owner [12] (0 repair, 1 software) and spill
index [13].

=== =========== ================================================================================
Op  Name        Action
=== =========== ================================================================================
1   SELECT_LOW  select fields 0 to 4 from data [29:0]
2   SELECT_HIGH select fields 5 to 7 from data [17:0]
3   SELECT_READ one rsp beat with SELECT_LOW (data [0] = 0) or SELECT_HIGH (data [0] = 1)
4-7 ENTRY_k     entry register bits [32k + 31:32k] (k = 3: bits [119:96] from data [23:0])
8   WRITE       add parity, write the entry register to the shadow macro of slot at bucket
                at once and to the active macro in the next idle cycle, then pulse
                rsp_write_done. The spine sends no ENTRY or WRITE until that pulse.
9   READ_BUCKET read the bucket from every shadow macro, then 4 x SLOTS rsp beats: slot 0
                bits [31:0], [63:32], [95:64], [127:96], then slot 1 and so on
10  READ_SLOT   read one shadow word, then 4 rsp beats as above
11  FENCE_SET   set the owner's fence bit of spill index for bucket, in effect for every
                lookup that reaches edge 3 from the second cycle after the beat
12  COPY_CLEAR  read the bucket from every shadow macro into the shadow read-data registers,
                write them to the active macros in the next idle cycle, clear the owner's
                fence bit of spill index in the same cycle, then pulse rsp_copy_done
=== =========== ================================================================================

A WRITE and a COPY_CLEAR can wait for their idle cycle at the same time. The
copy takes the first idle cycle and the write the next one. While a copy
waits, its words are held in the shadow read-data registers, so the spine
sends no READ_BUCKET, READ_SLOT or second COPY_CLEAR to that tile until
rsp_copy_done. A read that is sending its beats takes no new READ_BUCKET,
READ_SLOT, COPY_CLEAR or SELECT_READ, but can take a WRITE, because a shadow
write leaves the gated read-data register as it is. The rsp beats of one read follow each other in consecutive
cycles, starting at most four cycles after the command beat.

3.4 Fence table
---------------

Each tile keeps one fence entry for each spill bucket, with the bucket index,
a repair bit and a software bit. A lookup is fenced when its bucket matches
an entry with either bit set. BIST done and core reset clear the table.

3.5 BIST engine
---------------

The engine runs March C- on all 2 x SLOTS macros of the tile together, one
operation per cycle: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down
(r1, w0), up or down (r0). Here 0 is the background word and 1 its
complement. The first pass uses a checkerboard background (0x5555... at even
addresses, 0xAAAA... at odd ones) and the second pass all zeros, so every
macro ends holding all-zero words, which are empty entries with correct
parity. A run takes 2 x 10 x 256 = 5,120 operation cycles plus a few cycles
of start and read drain. Each collar compares its read data with the
expected word, delayed to the read-data register, and sets its sticky fail
bit on a difference. The engine holds the collar select at BIST from the
start to the end of the run, and that select register is the point at which
the mbist mode's case analysis holds it.

4. Spine
========

4.1 Key input and fan-out
-------------------------

The key, tag and valid input registers (edge 0) sit at the south end of the
spine and drive the four tiles' key pins directly. The spine keeps its own
copy of the key, delayed to edge 6, for the spill compare at edge 7, and the
tag and valid, delayed to edge 9, for the output registers at edge 10.

4.2 Merge
---------

At edge 7 the spine captures the four tile results and registers, for each
spill entry, its match against the delayed key together with its loaded flag,
owner (tile and bucket) and rule ID. At edge 8, for each tile, a fenced
lookup takes the lowest matching spill entry that is loaded and owned by that
tile and bucket, and an unfenced lookup takes the tile's own result. The
first merge level reduces four candidates to two. Edge 9 completes the merge
and forms result_error as the OR of every unfenced tile's lookup_error and
every tile's lookup_bist. A BIST-marked lookup has no hit.

4.3 Repair
----------

A tile result with lookup_error for tile t and bucket b starts a repair when
(t, b) is not fenced, not being loaded, not in the failed-load table, and a
spill slot is free. Reports wait in two pending registers. While no repair
load runs, both can hold a report, the first to start its repair and the
second to wait for it. While a repair load runs, one report can wait. Two
reports from one lookup are therefore both kept unless a repair load runs, and
the lower tile's repair starts first. Any other report is dropped, and the
next lookup into its bucket reports again. In the cycle in which the load of
its report is granted, the first register takes the second's report or a new
one. A report of a bucket that either register holds is dropped. A waiting
rule write, select write, fence or BIST start goes ahead of a new repair. A
new repair goes ahead of a waiting READBACK_COMMAND or SELECT read only once.
The next one waits until the read has been sent and then for its beats (up to
10 cycles), so that repeating loads never hold a read off.

Two rules keep a rule write and a repair of the same bucket coherent. A
repair load of the bucket that the rule write on the bus is writing waits
until the write's WRITE beat has been sent, at most about 4 cycles, because
a READ_BUCKET ahead of it would load the old shadow word and the spill slot
would serve it after the write's acknowledge. And a rule write waits while
its bucket is loading or carries a repair bit, a load granted in the same
cycle included, because the slot shows the load only from the next cycle.

The repair sends READ_BUCKET, checks the parity of each of the SLOTS words as
it arrives, and loads them into the slot. When all pass, it marks the slot
loaded with owner (t, b), sends FENCE_SET with owner repair, and then
COPY_CLEAR with owner repair. When any word fails parity, the load ends
without a fence, the slot is freed, SHADOW_PARITY is set, SHADOW_ERROR
records (t, b) and the upper REPAIR_COUNT field counts up.

A failed load, of a repair or of a software fence, enters (t, b) with its
failing slots in a failed-load table of four buckets, and no repair loads a
bucket in that table, while a software fence still does. SHADOW_ERROR alone
would not do, because two buckets with bad shadow words would replace each
other in it and be loaded again and again. A rule write removes the slot
that it rewrites, and the bucket leaves the table once none of its failing
slots is left. A write of SHADOW_ERROR and BIST done empty the table. When
the table is full, the oldest bucket is replaced.

A slot is freed once both of its fence bits are clear and the last lookup
that was marked fenced has passed edge 9. The spine waits 8 cycles after the
rsp_copy_done that cleared the last bit.

A software fence uses the same load, with owner software, and is
acknowledged after FENCE_SET. A software fence on a bucket that already has a
repair slot sets its bit on that slot without a load. Software may hold one
fence at a time, and a fence waits while both slots are in use, so one slot
is always left for a repair.

The worst case from the first error report to a fenced bucket with a loaded
slot is a second repair that waits for a first while software holds the
other slot and a rule write holds the command bus. The following table
gives the budget at SLOTS = 4.

==================================================== ======
Step                                                 Cycles
==================================================== ======
rule write on the command bus ahead of the repair    6
first repair: report to READ_BUCKET, 16 beats, fence 22
first repair's copy: waits for an idle cycle         33
freeing the first slot after the copy                8
second repair: READ_BUCKET, 16 beats, fence          22
total                                                91
==================================================== ======

A register access that uses the command bus can wait for repairs, whatever
the lookups do. A load keeps the read path for 22 cycles. A COPY_CLEAR keeps
its tile for up to 39 cycles (4 to reach the tile, up to 31 to the next idle
key cycle and 4 back), and the copies of one tile go one at a time, each in
its own idle cycle. A READBACK_COMMAND needs both the read path and its tile,
a SELECT read the read path, a fence a slot, the loader and its tile, and an
unfence its tile. The longest waits at SLOTS = 4 are given in the following
table, from the start of the access in the core to its acknowledge level,
beyond a plain register access.

================ ============================================= ===================
Access           Steps                                         Cycles
================ ============================================= ===================
READBACK_COMMAND a copy of its tile sent just before, the      39 + 39 + 22 + 39
                 copy of the load on the bus, one load that    + 10 = 149
                 goes ahead and its copy, the read
SELECT read      the load on the bus, one load that goes       21 + 22 + 3 + 5
                 ahead, three COPY_CLEAR beats, the read       = 51
FENCE            the copies of both repair slots in its tile,  39 + 39 + 22 + 1
                 its load and FENCE_SET                        = 101
unfence          the copies of both slots in its tile, its own 39 + 39 + 39 + 2
                 copy                                          = 119
================ ============================================= ===================

4.4 Register port
-----------------

The register port crosses from reg_clk to core_clk as a four-phase level
handshake. The reg_clk side captures reg_write, reg_addr and reg_wdata into
holding registers and raises its request level. Two flops synchronize it into
core_clk. The core side captures the holding registers when it sees the
level rise, which is safe because they were written at least two core cycles
before, carries the access out, and raises its acknowledge level with the read
data held. Two flops synchronize the acknowledge into reg_clk, and the reg_clk
side then pulses reg_ack with the read data and lowers its request level. The
core lowers its acknowledge when it sees the request level fall.

The reg_clk side forwards a new request only after it has seen the
acknowledge level low. Its request level is held low from the moment
reg_rst_n falls, by the output of the reg_clk reset synchronizer's second
stage, because until the reg_clk logic has taken its reset (edge 5) its
request flop may hold any value, and a core that is already running would
carry that request out. At power-up both resets must be low together. Its acknowledge synchronizer reads 1 while in reset,
so after a reg_clk reset it waits for the true level. When the request level
falls while the core is carrying out an access, the core notes the access as
withdrawn and completes it with its acknowledge level high, so that the
reg_clk side forwards no new request meanwhile. It then returns to idle with
the level low. That level never becomes reg_ack: it can reach reg_ack at the
third reg_clk edge after reg_rst_n falls at the earliest, and the reg_clk
side takes an acknowledge only while the reset synchronizer's retimed
output is high, which is low from the second edge. The gate is a reg_clk
register, so no asynchronous path enters the acknowledge.

4.5 BIST sequencer
------------------

A start waits until no repair and no command is in progress, holding off new
repairs, then pulses bist_start to all four tiles in the same cycle and
counts cycles until every tile shows bist_done. It then stores the 32 fail
bits in BIST_RESULT, the count in BIST_CYCLES, clears the spill table and
the repair state, and sets BIST_DONE.

4.6 Error count
---------------

From release 1.1, tcam_error_count in the spine holds the two 16-bit
saturating fields of ERROR_COUNT. The merge registers one more flag at edge
9, bist_edge9_q, which is set for a valid lookup that any tile marked for
the BIST, beside error_edge9_q. At edge 10, when the output register
result_error takes error_edge9_q, the count unit adds 1 to BIST_ERRORS if
bist_edge9_q is set and to PARITY_ERRORS if only error_edge9_q is, so the
count and the output register change at the same edge. The register core
decodes a write of ERROR_COUNT in its execute cycle as target code 14, after
the 14 codes in use, so that no other code moves, and registers it as a
one-cycle clear pulse. At an edge with the clear pulse, each field takes 1
if its increment is present and 0 otherwise. REPAIR_COUNT is cleared by a
pulse of the same kind, but there the clear wins over an event in the same
cycle. The register core reads both fields into its read-data register like
its other registers.

The unit adds 34 flops to the spine's core_clk domain: 32 count flops, the
edge-9 flag and the clear pulse. The edge-9 registers stand beside the
output registers at the north end of the spine, and the register core at
the south end, about 185 um away. The count unit is placed next to the
edge-9 registers, so that the increment path stays short, and the clear
pulse and the read of the fields cross the spine. Each path is one core
cycle, as given in the following table.

=========================================== ============ ==============================
Path                                        Distance     Logic
=========================================== ============ ==============================
edge-9 flags to the count flops             under 30 um  one gate, 16-bit incrementer,
                                                         saturation
clear pulse to the count flops              about 190 um one gate
count flops to the read-data register       about 190 um read mux
=========================================== ============ ==============================

At SS a buffered wire takes about 0.7 ps/um, so each long leg costs about
130 ps of the read path's 243 ps of slack in release 1.0, and the increment
path keeps about 160 ps.

5. Clocks
=========

The clocks are given in the following table. The only crossings are the
register port handshake (two-flop synchronizers on request and acknowledge,
data held stable by the handshake) and the two reset synchronizers. The
tiles run on core_clk alone.

========= =========== ========== ============================================
Clock     func, mbist shift      Source
========= =========== ========== ============================================
core_clk  1.0 ns      5.0 ns     core_clk port, south edge at the spine
reg_clk   4.0 ns      5.0 ns     reg_clk port, south edge
========= =========== ========== ============================================

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. Timing is
signed off at SS (0.63 V, 100 C) and FF, with extracted parasitics and 5%
OCV on cells and nets. The macros have a typical view only and are derated
by 10%.

6. Resets
=========

Both resets are active low. Each is asserted asynchronously into a
two-flop synchronizer (tcam_reset_sync) whose output passes through two
more flops in its domain before it drives any synchronous reset, so the
reset is both asserted and released on a timed clock edge. Functional flops
use synchronous resets, because the kit's scan flops have no reset pin. In
test_mode the synchronizer is bypassed.

The core reset reaches the spine's logic through two more registers, R1 and
R2, and the tiles through R2 and the tile's own input register, so the tiles
enter and leave reset one edge after the spine. R1 feeds R2 alone, because
synthesis builds the test mode bypass with a term that still reaches R1 from
the raw reset when test_mode is 0, and R1 and R2 then act as a two-flop
synchronizer for that path. Edge n below is the n-th rising edge after the
reset input changed.

=============================== ================== ==================
Stage                           Falls (assert)     Rises (release)
=============================== ================== ==================
synchronizer stages 1 and 2     at once            edge 2
retiming stages 3 and 4         edges 1 and 2      edges 3 and 4
spine register R1               edge 3             edge 5
spine register R2               edge 4             edge 6
spine logic in reset / running  from edge 5        from edge 7
tile input register             edge 5             edge 7
tile logic in reset / running   from edge 6        from edge 8
=============================== ================== ==================

The reg_clk domain has the same four synchronizer stages and two register
stages, so its logic also enters reset at edge 5 and runs from edge 7 of
reg_clk. The first key is accepted at edge 7 of core_clk and reaches the
tiles' key registers at edge 8, the first edge at which the tiles run, and
the spine's first command reaches a tile at that edge or later.
Each reset must stay low for at least 8 cycles of its own clock, which covers
the four synchronizer stages, the two register stages and one edge in reset.
A shorter pulse is still taken in full, because the synchronizer's first two
stages clear at once and release only two edges after the input rises. The
core reset must also let the register handshake settle. The reg_clk side
takes two reg_clk cycles (8 ns) to turn the core's acknowledge level into
reg_ack and a falling request, and the core's request synchronizer must see
that fall before the core runs again. The core reset's minimum is therefore 8
core_clk cycles and at least two reg_clk cycles: 8 cycles at 1.0 ns and 10 at
0.833 ns (8 ns / 0.833 ns = 9.6).

7. Modes
========

The modes are given in the following table.

====== ========== ========= ==========================================================
Mode   core_clk   reg_clk   Case analysis
====== ========== ========= ==========================================================
func   1.0 ns     4.0 ns    scan_en = 0, test_mode = 0; collar select free, so both
                            collar inputs are timed
mbist  1.0 ns     4.0 ns    as func, with the collar select held at BIST
shift  5.0 ns     5.0 ns    scan_en = 1, test_mode = 1
====== ========== ========= ==========================================================

8. Scan
=======

Flops are replaced by scan flops after the floorplan and stitched by location
after the first global placement, per clock domain, at most 400 flops a
chain. No chain crosses a tile boundary. The number of chains of each
domain is its flop count times 1.15 over 400, rounded up, from the trial
synthesis given in the following table.

============================ ====== ======
Domain                       Flops  Chains
============================ ====== ======
tile, core_clk               1,891  6
spine, core_clk              2,597  8
spine, reg_clk               87     1
============================ ====== ======

Each tile has its six chains on its own scan ports. The top wires the 24
tile chains straight to top ports, and adds the spine's nine chains. The reset synchronizer stages and the
data synchronizers' first stages stay off the chains. In test_mode the clock
gates are held open by their test enable, and the reset synchronizers are
bypassed.

9. Floorplan
============

The die is 521.10 x 225.99 um (117,764 um2) at SLOTS = 4. The tile columns stand on either
side of a 56 um spine channel, with a 12 um channel between the north and
the south tile of each column. The east tiles are placed R0 and the west
tiles MY about the spine's centre line. The thermal and process monitor's
25 x 25 um keep-out lies at the north edge in the east half of the spine
channel, from 1 um to 26 um east of the centre line, with placement and
routing blockages on M1 to M7. M8 and M9 straps cross it.

A tile is 230.36 x 104.76 um. Slot i's active macro (mirrored, pins east)
and shadow macro (pins west) face a shared 20 um slot channel that holds both
collars, the slot compare and the copy path. The slot pairs stand side by
side away from the spine edge, active slot 0 nearest it. A 14 um column
along the spine edge holds the pins, the key and index registers, the
priority and the tile control. A band along the tile's south edge carries the
key, write data and BIST buses to every channel. Tile pins stay more than
27 um below the tile's north edge, clear of the keep-out beside the
north-east tile. The tile size is set at the first placement so that cells,
taps and macros cover 54% of the tile core.

The sizes follow from the macros and the trial synthesis as given in the
following table.

============================ ====================================== ==========
Size                         Rule                                   Value
============================ ====================================== ==========
tile core width              14 um pin column, four slot pairs of   228.20 um
                             16.72 + 20 + 16.72 um on the site
                             grid, 0.128 um between pairs
tile core height             (11,235.8 + 1,298.2 + 104.3) um2 of    102.60 um
                             macros, cells and taps over 0.54 and
                             the core width, as 380 rows
tile outline                 core and 1.08 um on each side          230.36 x 104.76 um
die width                    two tiles, 56 um spine channel and     521.10 um
                             2.16 um margins
die height                   two tiles, 12 um channel and margins   225.99 um
============================ ====================================== ==========

The die is 226 um tall rather than the plan's 240 um, because the tile
synthesized to 8,335 cells against the 20,000 planned. Neighbouring slot
pairs stand 0.128 um apart, since the macros' M4 supply pins reach their
outline and abutted macros break the 0.072 um spacing of wide M4.

The spine runs south to north in the order of the data: key and register
port inputs, reset synchronizers and the clock root at the south end, key
fan-out and tile result capture beside the tile pins, spill table and merge
in the middle, and the output registers at the north edge west of the
keep-out. Tiles route signals on M1 to M6 and the top on M1 to M7.

10. Power grid and clock structure
==================================

The tile grid uses M1 rails and M5 and M6 straps, with M5 straps across the
macros' M4 supply pins. The top adds M7 straps and an M8 and M9 mesh, and
feeds each tile through its M6 straps. The static drop limit of 3% per rail
is shared as 1.0% in the tile and 2.0% at the top. Each macro counts at
3.5 mW when its clock runs and 0.3 mW when idle. The drop is judged on the
functional workload and on the BIST run, in which every macro is accessed in
every cycle. The chip feeds the top from 16 um bumps, one every 50 um along
each M9 strap, and the top feeds each tile through its M6 straps.

The top's M7 and M9 straps stand in pairs of a VSS and a VDD strap centred
on each tile's centre line and on the spine's, 10.61 um apart on M7 and
47.74 um on M9, so the mirrored west tiles see the grid of the east tiles
mirrored and both orientations drop alike. The drop analysis takes a
hardened tile's current at the centres of its M6 supply pins, which lie on
that line. With the earlier 43.2 um M9 pitch from the west edge, the west
tiles' centres lay 19 um from the nearest VDD strap and the east tiles'
3 um, and the west tiles dropped 2.23% against 1.26%. The wider M9 pitch
leaves 11 straps a rail in place of 12. The chip feeds each strap with a
bump every 50 um, the two rails' rows staggered by 25 um and centred on the
straps, four bumps a strap and 44 a rail (section 16.6 gives the rule).

The top's core_clk tree starts at the south edge, runs up the spine and
drives the spine's flops and the four tile clock pins, balanced against the
insertion delay that each tile's timing view states. Inside a tile the
macros' clock pins and the collar registers share leaf buffers, so the read
paths see little skew. The reg_clk tree serves only the register port logic
at the south end of the spine.

11. Budgets
===========

The path budgets at SS are given in the following table.

=========================================================== ====================
Path                                                        Budget at SS
=========================================================== ====================
key port to edge-0 register                                 1000 - 400 - 30 = 570 ps
edge-0 register to the farthest tile key register (190 um)  1 cycle
address register to macro pin, collar mux and 50 ps setup   1 cycle
macro clock to read-data register (240 ps after derate)     1 cycle
output register to result port                              1000 - 450 - 30 = 520 ps
spine register to tile register, either way                 1 cycle, split as below
=========================================================== ====================

Each path between a spine register and a tile register has 970 ps of the
core cycle after the 30 ps uncertainty, and the tile's port budgets split
it by wire length. Inside the tile, every port register stands in the 14 um
pin column within about 20 um of its pin. Outside, the key and the tile
reset travel up to 190 um from the spine's south end and fan out to four
tiles, while commands, BIST start, results and read data travel at most
150 um to or from the spine's centre. A buffered wire at SS with 5% derate
takes about 0.7 ps/um (139 ps for 200 um with a BUFx6f every 67 um), and a
register takes 64 ps from clock to output and 15 ps of setup. The spine's
share is kept large, because the top's wires share the spine channel and
pass the keep-out, and the tile's port registers are balanced against the
spine's flops only through the insertion delay of the tile's timing view.
The tile decodes commands before their first register, so commands get 100
ps more inside the tile. Budgets count from the mean clock arrival at the
tile's registers, and the minimum delays are 0. The budgets are given in the
following table.

====================================== ======== ======== ============ ===========
Tile ports                             Outside  Inside   Outside need Inside need
====================================== ======== ======== ============ ===========
core_rst_n, key\_ (inputs)             700 ps   270 ps   260 ps       50 ps
cmd\_, bist_start (inputs)             600 ps   370 ps   200 ps       240 ps
lookup\_, rsp\_, bist\_ (outputs)       700 ps   270 ps   150 ps       100 ps
scan_in, scan_out (shift, 5.0 ns)      2500 ps  2470 ps  2180 ps      100 ps
====================================== ======== ======== ============ ===========

Each outside need holds the wire, the register at the spine's end and 30 ps
for the balance of the tile clock against the spine's. The scan budget is the
top's 2.0 ns and up to 250 um of top wiring to the tile pins.

The planned size is 20,000 cells a tile and 12,000 for the spine, with a
ceiling of twice each level's estimate. The first synthesis at SLOTS = 4
counted 8,335 cells a tile, among them 8 macros and 1,891 flops, and 10,289
for the spine, 43,629 in all. SLOTS = 3 gave 6,789 a tile and 9,095 for the
spine, 36,251 in all.

12. Release 1.1 change
======================

Release 1.0 (design commit c3be22d) is frozen. Release 1.1 adds ERROR_COUNT
as an engineering change on the routed release 1.0 database of tcam_top.
The tiles are reused as released, with their layout, abstract and timing
views. The RTL and the testbench of release 1.0 stay unchanged, and the
change to both stands as a patch that the build applies to a copy.

The change is built in the following steps.

1. The patched RTL is synthesized with the release's synthesis script.
2. The registers that the change adds or whose next state it changes are
   named in the top's change settings: the count flops, the edge-9 flag, the
   clear pulse, the register core's decoded target and its read-data
   register. The cone of logic in front of each of them is taken from the
   new netlist, from the first register, port or tile pin upward. A gate of
   the new netlist whose master and inputs equal those of a gate that still
   stands in the routed database is not copied, and that gate's output is
   used. Register names match between the two netlists, and copied gates
   and their nets take the prefix error_count\_. The gates that then drive
   nothing are removed.
3. Each new cell is placed at the centre of the cells that it connects to,
   inside an area of the spine given for its unit: the count unit beside
   the edge-9 registers, and the rest between the register core and the
   merge. Fill is cleared around each place, and every other cell is locked.
4. The new flops become scan flops. The count flops and the edge-9 flag
   get a clock leaf buffer and a scan-enable leaf buffer of their own, on
   the parent nets of the nearest leaves, and join chain 31, the spine chain
   that passes the merge's north end, which grows from 326 to 359 flops.
   The clear pulse takes the leaves of the nearest register-core flop and
   joins chain 28 (325 to 326). Every chain stays within the limit of 400.
5. The changed nets are routed incrementally, timing is repaired on the
   routed database with its extracted parasitics, and the layout, netlist,
   parasitics and views are written as for release 1.0.

Synthesis restructures the register core's read multiplexer and the
command unit's read beat logic when the read map changes, so most of the
read-data cone is copied rather than reused. The netlist delta is therefore
about 600 gates and 34 flops added and about 350 gates removed, in a spine
of about 12,000 cells (run record eco_error_count: 569 gates, 34 flops, 2
leaf buffers and 22 repair buffers added, 346 cells removed). The equivalence proofs of the final netlist against
the patched RTL show that the change settings name every changed register.
The frozen check compares the change with the release database: ports,
pins and their order, the outline, and the place of every cell that the
change does not remove stay as released. The fill cleared for the new cells
and the gates that the change removes are listed as its exceptions.

13. 1.2 GHz grade
=================

Release 1.2 is a 1.2 GHz speed grade of the block, with a core_clk period of
0.833 ns. It can replace release 1.1 in the chip, because it has the same
function, ERROR_COUNT included, the same outline, pins and pin order, and the
same latency of 11 cycles. It is a new implementation, synthesized and laid
out at the faster clock, and no database of release 1.0 or 1.1 is changed to
make it. Its limits are those of the sign-off configurations tcam_tile_1200
and tcam_top_1200.

13.1 Targets
------------

Every target of the 1.0 GHz grade holds at 0.833 ns. The targets whose
value is given in time, and the rate and the macro power that follow from
the clock, are given in the following table.

============================================ ============= =============
Target                                       1.0 GHz grade 1.2 GHz grade
============================================ ============= =============
core_clk period in func and mbist            1.0 ns        0.833 ns
reg_clk period in func and mbist             4.0 ns        4.0 ns
period of both clocks in shift               5.0 ns        5.0 ns
crossings and reset inputs, maximum delay    1.0 ns        0.833 ns
key input delay                              400 ps        400 ps
result output delay                          450 ps        450 ps
register port input and output delay         1.8 ns        1.8 ns
scan port delay in shift                     2.0 ns        2.0 ns
lookup rate, 0.96875 lookups a cycle         0.96875 G/s   1.1625 G/s
latency                                      11 cycles     11 cycles
macro accessed in every cycle                3.5 mW        4.2 mW
idle macro                                   0.3 mW        0.36 mW
============================================ ============= =============

The key builder, the result's receiver and the register port's requester
do not get faster, so their delays stay as they were. Setup and hold are
met in func, mbist and shift at SS with 5% OCV and 30 ps of setup and 8 ps
of hold uncertainty, hold also at FF, and flat timing across spine and
tiles is met. A fenced bucket is loaded within 100 cycles, and March C- with
two backgrounds on all 32 macros ends within 6,000 cycles. Each macro read,
BIST input multiplexer included, completes in one cycle. SLVT cells are at
most 35% of the cells of each level, collar cells stand within 15 um of
their macro's pins, and a chain holds at most 400 flops. The mirrored and
the drawn tiles close alike. The static drop is at most 1.0% in the tile,
2.0% at the top and 3% in all, on the functional workload and on the BIST
run.

The outline is that of release 1.1, 230.36 x 104.76 um for a tile and
521.10 x 225.99 um for the die. The top's abstract must equal release 1.1's
in pins, pin order, outline and obstructions. With the outline fixed, the
tile's utilization is an outcome of the grade rather than a target, and it
is reported beside the 54% from which the outline was made (section 13.6).

The specification's 3.5 mW for a macro accessed in every cycle at 1.0 GHz is
3.5 pJ an access, which is 4.2 mW at 1.2 GHz. The macro's Liberty gives
2.82 pJ a cycle, or 3.38 mW at 1.2 GHz, and the sign-off adds 0.82 mW a
macro for the rest, in place of 0.7 mW at 1.0 GHz. The idle figure of
0.3 mW is scaled with the clock to 0.36 mW.

13.2 Build
----------

Both grades are built by one flow. The make variable GRADE, 1000 by default
or 1200, selects the build folder (build/grade_1200 for this grade) and
passes the grade to the flow and the constraints. The constraints of every
mode read the grade's file in constraints/grades, which holds the core
period and the tile port budgets. Each level has one settings file a grade
(grade_1200.tcl) that holds the layout settings in which the grades differ.

The grade's RTL is that of release 1.1, which is release 1.0's RTL with the
error count patch applied to a copy. It is frozen for the grade. A patch of
this grade alone is allowed only where a report shows a path that threshold
voltage, sizing, placement and buffering cannot close, and none has been
needed so far (run grade_closure). The error count's cells are synthesized and
placed with the rest of the spine, rather than added to a routed database as
in release 1.1, and its flops are stitched into the spine's chains by
location like any other.

Synthesis uses the threshold voltages of the 1.0 GHz grade, LVT first, which
gives the registers and the clock buffers, and RVT for the logic. Timing
repair in the layout may take LVT, RVT and SLVT cells. The three flavours of
a cell share one footprint in ASAP7, so a swap of threshold voltage costs no
area.

The grade adds one stage to the flow, a timing repair on the routed database
before the final stage. It extracts the routed wires, repairs setup with a
5 ps margin and then hold with a 15 ps margin, and moves only the cells that
the repair adds or resizes, while every other cell stays locked. The changed
nets are then routed again by incremental global and detailed routing. The
hold margin covers the few ps by which flat timing across the levels can
differ from the tile's own. The stage was added after the first tile run, in
which hold at FF moved by up to 30 ps between the estimate of global
routing and the extracted wires, and the final tile missed hold at FF by
6.6 ps on a shift path inside slot 3's active collar (run grade_closure).

The tile's clock tree keeps the 80 um trunk cut of the 1.0 GHz grade. The
tree builder aims its slew only at the leaves, and in the grade's tile one
net above them fed three level-4 buffers and three shadow clock gates over
221 um of wire from one BUFx12f, whose far loads slewed 97 ps at SS. Where
the grade sets it, each load of a net between tree cells whose slowest load
exceeds 60 ps at SS, and that stands more than 40 um from the net's driver,
gets a repeater half way. A 50 um trunk cut mended that net too, but added
about 165 ps of insertion delay at SS to every register of the tile, moved
the block's mean clock arrival 140 ps later than release 1.1's, and failed
flat hold at the result outputs (Mafikeng-TCAM Design Review, section 5,
G2 and G3). The repeaters leave the tile's insertion delay at release
1.1's.

13.3 Budgets at 0.833 ns
------------------------

The path budgets at SS are given in the following table.

=========================================================== ==========================
Path                                                        Budget at SS
=========================================================== ==========================
key port to edge-0 register                                 833 - 400 - 30 = 403 ps
edge-0 register to the farthest tile key register (190 um)  1 cycle
address register to macro pin, collar mux and 50 ps setup   1 cycle
macro clock to read-data register (240 ps after derate)     1 cycle
output register to result port                              833 - 450 - 30 = 353 ps
spine register to tile register, either way                 1 cycle, split as below
register port input to register, register to output         4000 - 1800 - 30 = 2170 ps
crossing between the clocks, reset input to its register    833 ps
=========================================================== ==========================

Each path between a spine register and a tile register has 803 ps of the
core cycle after the 30 ps uncertainty. The tile's port paths have the
least margin of the 1.0 GHz tile, so the tile keeps its inside time of that
grade on each class of port (833 - 30 - outside), and the spine's side gives
up the 167 ps of the shorter cycle. The outside needs of section 11 still
fit, with 273 ps to spare on the key and reset, 233 ps on the commands and
383 ps on the outputs. The top's worst setup slack at 1.0 GHz was +204.2 ps
over all paths, those to and from the tile pins included (run
top_closure), so at 0.833 ns each path of that layout would keep at least
+37 ps before any repair. The change of release 1.1 left its register read
path across the spine at +110.8 ps (run eco_error_count), and the grade
places that path afresh (section 13.4). The budgets are given in the
following table.

====================================== ======== ======== ============ ===========
Tile ports                             Outside  Inside   Outside need Inside need
====================================== ======== ======== ============ ===========
core_rst_n, key\_ (inputs)             533 ps   270 ps   260 ps       50 ps
cmd\_, bist_start (inputs)             433 ps   370 ps   200 ps       240 ps
lookup\_, rsp\_, bist\_ (outputs)      533 ps   270 ps   150 ps       100 ps
scan_in, scan_out (shift, 5.0 ns)      2500 ps  2470 ps  2180 ps      100 ps
====================================== ======== ======== ============ ===========

The budgets at 1.0 GHz were 700, 600 and 700 ps outside. The scan budget is
unchanged, because shift runs at 5.0 ns in both grades. The inside need is
that of the logic alone. In the layout the key path also carries hold
buffers, about 140 ps of them at SS on the worst key bit, because the
minimum input delay of 0 counts from the mean clock arrival while the port
register is clocked after it at FF (Mafikeng-TCAM Design Review, section 5,
G8); the far inputs keep +40.3 ps of setup with them.

13.4 Closing the paths
----------------------

When the grade was planned, the classes of path that limited the 1.0 GHz
grade were stated with these setup slacks at SS: the tile's write parity
from cmd_opcode_q (+102 ps), the compare from compare_key (+153 ps), the
BIST select and drain paths (+167 ps), the tile's input ports, the macro
read-data paths (about +200 ps), and in the spine the BIST sequencer's
counter and the merge from the spill table (+204 to +226 ps). The report by
class of release 1.0's final layouts reads +87.7 ps for the write parity,
+136.7 ps for the compare and +199.9 and +205.9 ps for the spine's counter
and merge (run record grade_closure). Each class loses 167 ps at 0.833 ns
unless its budget changes. Each is closed as given in the
following table, with no change to the RTL.

==================================== ==================================================================
Class                                Closed by
==================================== ==================================================================
write parity, cmd_opcode_q to        threshold voltage and sizing on the opcode decode, the beat select
parity_q                             and the XOR trees, by the repair after placement, after the tree
                                     and on the routed database; timing-driven placement keeps the cone
                                     beside its flops
compare, compare_key to slot match   threshold voltage and sizing on the masked compare and its
                                     reduction, as above
BIST select and drain                threshold voltage and sizing; the select's fan-out to every collar
                                     is buffered by the repair
tile input ports                     the tile's inside time of the 1.0 GHz grade kept (section 13.3)
macro read data                      margin left in the cycle (section 13.5)
spine BIST counter and spill merge   threshold voltage and sizing in the spine's repair
register read across the spine       synthesized and placed with the spine, no longer a change
(error count)
==================================== ==================================================================

Synthesis at 0.833 ns found one more class, from the slots' rule registers
to the priority's result register (u_priority.result_rule, -21.2 ps on
ideal clocks), which the placement's repair closed. The report by class
(make path-classes-LEVEL) gives each class at every stage; the figures of
the final layouts, against those of release 1.0, are in the run record
grade_closure. The tightest classes of the final tile are the ports, as at
1.0 GHz: the far inputs at +40.3 ps and the near inputs at +44.8 ps, then
the BIST drain outputs at +42.7 ps; the write parity ends at +95.0 ps and
the compare at +165.1 ps. In the final top the tightest class is the
register core's target decode into the command unit (+56.0 ps), then the
spill merge (+150.2 ps); the BIST sequencer's counter keeps +295.8 ps.

No clock latency is set on any register in either grade to move time from
one path to the next. Such a latency is set only with a written reason
beside it in the level's clock settings, naming the paths that it moves.
The top's clock tree is balanced against the insertion delay that each
tile's timing view states, as in section 10.

13.5 Macro read
---------------

Each macro read remains two single-cycle paths with no exception (section
3.2), and the collar's input multiplexer stays on the first of them, in
front of the macro pins. The address path runs from the slot's address
register, through the multiplexer, to the macro's address pin, which has
833 - 30 - 50 = 753 ps, since the derate applies to the macro's delays and
not to its 50 ps setup. The read path runs from the macro's clock to the
read-data register in the collar. The typical-only Liberty gives 218 ps
from clock to output, 240 ps after the 10% derate, which leaves 563 ps
before the register's setup. In the grade's final tile the tightest path
to the macro pins is the BIST select's fan-out to the write data of every
collar (+96.0 ps at SS), the address keeps +152.8 ps in func and +412.2 ps
in mbist, and the read keeps +486.2 ps (run grade_closure). The
multiplexer therefore fits in the cycle without an added stage. The
figures at the macro pins rest on its typical-only view and are estimates.
The read-data registers share the collar's clock branch with their macro,
not its leaf buffer: the macro hangs on the leaf of the collar's nearest
BIST register.

13.6 Hold, threshold voltage and area
-------------------------------------

Every SLVT cell that the repair puts in a setup path also shortens the hold
paths through it, and hold is tightest at FF, where it is checked with 8 ps
of uncertainty. Hold is therefore repaired at FF after the clock tree and
again on the routed database with its extracted wires (section 13.2).

Area is spent only where timing needs it, in this order: a swap of
threshold voltage, which costs no area, then a larger cell, then a buffer.
The 1.0 GHz tile used SLVT for 2.7% of its cells (release 1.0). After
placement the grade's tile has 9,860 cells, 747 of them SLVT (7.6%), and
in its final netlist 11,406 cells, 991 of them SLVT (8.69%), against the
limit of 35% at each level. A share counts the kit's standard cells of the
level's netlist by flavour, with tap, fill and decap cells left out, as
make check-slvt and the flow's utilization reports count them. Its utilization is 54.48% placed and 55.07% final,
against the 54% from which the outline was made and 55.1% of the 1.0 GHz
tile (run grade_closure).

13.7 Power and drop
-------------------

Dynamic power rises with the clock, so the grade's power and drop are
higher than release 1.1's. As an estimate, the drops of release 1.0 (runs
top_closure and release_1.0) become those of the following table when the
whole current is taken at 1.2 times. Each estimate scales the figure of the
worse rail, which is named beside it, and each sum is taken on one rail, as
the limit. This leaves out the leakage of the larger SLVT share, and it is
not a measured figure.

=================== ============ ================ ============ =============== ============ ===============
Workload            Tile 1.0     Tile 1.2,        Top 1.0      Top 1.2,        Sum 1.0      Sum 1.2,
                                 estimate                      estimate                     estimate
=================== ============ ================ ============ =============== ============ ===============
functional          0.43% (VSS)  0.52%            1.10% (VDD)  1.32%           1.52% (VSS)  1.82%
BIST run            0.49% (VSS)  0.59%            1.34% (VDD)  1.61%           1.83% (VSS)  2.20%
limit, each rail                 1.0%                          2.0%                         3%
=================== ============ ================ ============ =============== ============ ===============

The measured figures of the grade are given in section 13.9: the tile's
drop came out higher than the estimate (0.64%, VDD), because its worst
point is the clock tree's root cluster beside the pin column, whose current
does not change with the workload, and the top's lower (1.28% and 1.57%,
both VDD). The power feed is the one of release 1.1, 16 um bumps every
50 um along each M9 strap. The BIST power and drop are taken over the March
window, which the bench's BIST test prints as two figures: from the
acknowledge of the BIST start to the request of the last STATUS read that
showed BIST_RUNNING, both inside the March (Mafikeng-TCAM Design Review,
section 5, G4). The grade's BIST figures in section 13.9 were taken over
the whole BIST run, which also holds register traffic between three March
runs; the records of release 1.3 give the figures over the window for every
release.

13.8 Mirrored tiles
-------------------

The same tile layout is placed R0 in the east and MY in the west, as in
section 9, so the paths inside a tile are the same in all four copies. The
paths that cross a tile's edge differ by the top's wiring and by the
spine's logic between them and their registers: the west tiles' responses
pass one more gate of the spine's response multiplexer, which took 34.6 ps
of setup slack from the paths out of the mirrored tiles in the review's
flat run (Mafikeng-TCAM Design Review, section 5, G7). The flat timing
check judges every path, and reports the slack by tile instance without a
bound on the spread between copies. The top's grid is centred on each
tile's centre line (section 10), so both orientations see the same grid,
and the drop is reported by tile instance.

13.9 Sign-off figures
---------------------

The grade's figures from the sign-off runs of run grade_closure are given
in the following table; the record of the clean run, release_1.2, repeats
them. Each drop is that of the worse rail, which is named, and its limit
holds on each rail.

============================= ================== =================== ===================
Figure                        Limit              tcam_tile_1200      tcam_top_1200
============================= ================== =================== ===================
setup slack, worst mode at SS at least 0 ps      +43.6 ps            +67.3 ps
hold slack, worst corner      at least 0 ps      +16.1 ps (FF)       +18.7 ps (FF)
flat timing, both levels      at least 0 ps      \-                  +67.2 ps setup at
                                                                     SS, +13.1 ps hold
                                                                     at FF
SLVT share of the cells       at most 35%        8.69%               2.49%
static drop, functional       at most 1.0%, 2.0% 0.64% (VDD)         1.28% (VDD)
static drop, BIST run         at most 1.0%, 2.0% 0.64% (VDD)         1.57% (VDD)
drop sum of both levels       at most 3%         1.92% (VDD)         \-
                                                 functional, 2.21%
                                                 (VDD) BIST
power                                            30.0 mW functional, 127.3 mW functional,
                                                 36.8 mW BIST        154.4 mW BIST
utilization after routing     outcome (54%)      55.07%              \-
============================= ================== =================== ===================

14. Spare cells
===============

Release 1.3 is release 1.2 with spare cells in both levels, so that a logic
fault found in silicon can be corrected by a change of the metal layers
alone. The spares stand in clusters spread over the logic of each level.
They are added after placement and before the clock tree, in a stage of
their own, and are built by the same flow with the make variable SPARES=1.
The figures below are from run spare_cells, against release 1.2's run
grade_closure. The plan was revised once after its design review and the
first run of release 1.3.1's change (Mafikeng-TCAM Design Review, section
6, S4 and S5); this section gives the revised plan.

14.1 Kinds of fix
-----------------

The spares are sized for the kinds of fault that a block of this kind shows
after silicon. Each needs a few gates near the logic that it corrects, and
some need a register. The kinds and the cells they take are given in the
following table.

================================ =========================================================
Fix                              Cells it takes
================================ =========================================================
register decode                  an address term added or corrected: NAND, NOR, AND, OR,
                                 AOI22 and OAI22 on the decoded address bits
read multiplexing                a field added to a read word: 2:1 multiplexers, AO22 for
                                 the qualified OR of two sources
control state machines           a next-state term corrected or an extra state bit: AOI22,
                                 OAI22, AO21, inverters and a flop
counters                         a bit added or a wrap corrected: XOR, XNOR, AND for the
                                 carry, and a flop for each bit
repair and merge control         a qualifier added to a request, flag or select: AND, OR,
                                 AO21 and inverters
tile control and BIST engine     a command decode, a March step or a compare corrected:
                                 NAND, NOR, XOR, multiplexers and a flop
any of the above                 a signal brought from a distant cell: a stronger buffer
================================ =========================================================

A fix of one kind may need more than one cluster. A field of N bits added
to a read word needs N qualified ORs at the read data register; a counter
bit needs an XOR, an AND for its carry and a flop, so a cluster extends a
counter by one or two bits, and a saturation or wrap of a 16-bit counter
takes the two-input gates of about three clusters; a state bit with its
reset takes a flop and an AND. The plan counts on neighbouring clusters for
such fixes, 25 to 45 um apart.

14.2 Cluster contents
---------------------

Every cluster of the tile holds the 20 cells of the following table, 18
usable and two tie cells. Every cluster of the spine holds a second AO21,
21 cells in all, since the spine holds the register decode and read
multiplexing, where a fix takes one qualified OR a bit of a field, and the
repair unit's qualifiers. Gates are RVT, since they only leak
until they are used. The flops are LVT like every other register, so that a
used spare has the clock-to-output of its neighbours, and the buffer is LVT
like the clock buffers.

========= ========== ===== ================================================
Kind      Cell       Count Use
========= ========== ===== ================================================
inv       INVx2      2     inversion, select of a multiplexer, Q from QN
buf       BUFx4      1     a long wire to a new load
nand      NAND2x1    2     decode
nor       NOR2x1     2     decode
and       AND2x2     1     qualifier
or        OR2x2      1     merge of two conditions
xor       XOR2x1     1     counter bit, compare
xnor      XNOR2x1    1     counter bit, compare
aoi       AOI22x1    1     inverting 2:1 multiplexer, next-state term
oai       OAI22x1    1     next-state term
mux       AO22x1     2     2:1 multiplexer
ao        AO21x1     1, 2  qualified OR (two in the spine's clusters)
flop      SDFHx1     2     state bit, counter bit, pipeline register
tielo     TIELOx1    1     constant 0, the rest state of every input
tiehi     TIEHIx1    1     constant 1 for a change
========= ========== ===== ================================================

The kit has no 2:1 multiplexer cell. The mux kind is an AO22, whose output
is A1·A2 + B1·B2: the select drives A1 and, through one of the cluster's
inverters, B1, and the data inputs drive A2 and B2. Where the inverted
output serves, the AOI22 is a multiplexer without the inverter. SDFHx1 has
only an inverted output, so a change that needs the true output takes an
inverter as well.

Every input of every spare gate, and the D input of both flops, is tied low
to the cluster's TIELO. Each output is then a defined constant and no input
floats, and a change moves a spare's inputs off the tie net and onto its own
signals. An input that a change leaves unused stays on the tie net where low
lets the gate pass its other inputs, and moves to the cluster's TIEHI where
it must be high, for example the second input of a NAND used as an
inverter. Gate outputs are left open. The gates, the buffer, the tie cells
and the tie nets are dont_touch, so that timing repair in the clock tree,
routing and routed-repair stages neither resizes, buffers nor removes them.
A change clears dont_touch on the cells and the tie net that it uses before
it rewires them.

The flops are not dont_touch, because the clock tree builder stops on a
dont_touch sink. Their D input is constant and their only paths are scan
shift paths, so repair keeps their cells, but hold repair puts buffers on
the scan step behind nearly every spare flop's output (the change's record
shadow_slots). A change that uses a spare flop takes its new loads from QN
ahead of those buffers. Every spare of both levels kept its cell and its
master through to the final layout in run spare_cells.

14.3 Clusters
-------------

Clusters stand on a grid over the logic area of each level, with extra
clusters beside the units that the fixes of section 14.1 most often touch.
The cells of a cluster are legalized about its place while every other cell
is locked, and every spare stands within 7.2 um of its cluster's centre.
Where a register of the flops' own clock lies within 7 um of the
cluster's place, the pair of flops stands beside the nearest one, so that
the clock tree reaches them on a leaf that it builds anyway (section
14.5).

The tile has 17 clusters, placed by the floorplan of section 9 as given in
the following table.

============== ========= ===================== ===============================================
Clusters       Count     Place (um)            By the data flow
============== ========= ===================== ===============================================
slot channels  8         x 41.8, 95.4, 149.0,  middle of each slot channel, between the two
                         202.5; y 40.4, 82.4   collar fences, a quarter and three quarters up
                                               the macros: slot compare, copy path, collars
south band     5         y 10.3; x 36.1, 79.0, evenly along the band that carries the key,
                         121.9, 164.9, 207.8   write data and BIST buses to the channels
pin column     2         x 7.8; y 26.7, 78.0   inside the pin column's fence: key and index
                                               registers, priority, tile control
control        1         10.8, 57.0            centre of the tile control's registers, in the
                                               pin column's fence
bist           1         42.4, 59.1            centre of the BIST engine's registers, in slot
                                               0's channel
============== ========= ===================== ===============================================

The top has 15 clusters in the 56 um spine channel, as given in the
following table. The north-east grid place falls on the monitor's keep-out
and is moved 1 um south of it. The flops of the grid cluster nearest the
register port (west0) are clocked from reg_clk; all other spare flops are
on core_clk.

============== ========= ===================== ===============================================
Clusters       Count     Place (um)            By the data flow
============== ========= ===================== ===============================================
spine grid     10        x 246.5, 274.6;       two columns a quarter and three quarters
                         y 23.5, 68.2, 113.0,  across the spine, five rows evenly from the
                         157.8, 202.5 (200.0   key and register port inputs at the south end
                         east)                 to the output registers at the north end
reg_core       1         250.2, 34.1           register decode, staging and control
read_data      1         centre of the read    a field added to a read word, one qualified OR
                         data register's flops a bit in front of the register
repair         1         243.5, 56.7           parity repair and software fence control
spill          1         270.1, 61.2           spill table and its compare
merge          1         253.7, 104.1          merge of tile and spill results
============== ========= ===================== ===============================================

The distance from every standard logic cell's origin to the nearest
cluster centre, the mean place of the cluster's spares, taken in a straight
line, is at most 30 um. Fill, decaps, taps, tie cells and the spares
themselves are not counted. In run spare_cells the furthest cell stood
25.9 um from a cluster centre in the tile and 26.9 um in the top. A spare
25 to 35 um from the logic that it joins costs a change about 70 ps at SS
on a path through it, most of it in the wires there and back: in the first
run of release 1.3.1's change, an AO21 29 um from the read data register
took 73 ps of that path's slack (section 15.2), so a fix at the furthest
cell needs that much slack on its path.

The count of each kind, and the spares' share of the level's final cells,
are given in the following table.

=========================== ============ ============
Kind                        tcam_tile    tcam_top
=========================== ============ ============
inv, nand, nor, mux, flop   34 each      30 each
ao                          17           30
buf, and, or, xor, xnor,    17 each      15 each
aoi, oai, tielo, tiehi
all spares                  340          315
cells of the level          11,943       14,856
share of the cells          2.85%        2.12%
spare flops                 34 on        28 on core_clk,
                            core_clk     2 on reg_clk
=========================== ============ ============

14.4 Scan
---------

Each spare flop joins a scan chain of its own clock domain at the spare
stage, so that a later change that uses it keeps it on its chain. It is
inserted in front of the nearest flop of the chain that passes nearest, or
of a shorter chain whose nearest flop is at most 10 um farther; where no
chain flop stands within 10 um it joins the nearest one. Its SI takes that
flop's scan input and its QN drives that flop's SI. Its SE joins the
scan-enable leaf of that flop, its CLK its clock net, and its D the tie
net. A change then connects D to its own logic and takes new loads from
QN, while CLK, SE and SI stay as they are, so the chains keep their length
and order and the scan description stays valid. An insertion reverses the
inversion parity of the rest of its chain, and the chain report and the
scan description are written from the layout with the spares in place.

Chain lengths after the spare stage are given in the following table.

====================== ============== ==============
Chains                 Release 1.2    Release 1.3
====================== ============== ==============
tile, core_clk, 6      315 to 316     317 to 327
spine, core_clk, 8     329 to 330     331 to 344
spine, reg_clk, 1      87             89
====================== ============== ==============

Every chain stays within the limit of 400 flops, and the scan shift
simulation passes through every chain of both final netlists with the
chain report of the spare stage. The longest join of a spare flop to the
flop after it is 22.4 um in the tile and 35.1 um in the top; the step into
a spare flop from the flop before it is not chosen and reaches 87.8 um in
the top (section 14.6 reports it). Release 2.0 chooses each join by both
steps (section 16.9).

14.5 Cost
---------

The spares' cost in run spare_cells, against release 1.2's run
grade_closure, is given in the following table. Slacks are the flow's
final timing on the extracted layout, setup at SS and hold at FF in func
mode; the sign-off figures stand in the run's record.

=============================== ================ ================ ================ ================
Figure                          tile, 1.2        tile, 1.3        top, 1.2         top, 1.3
=============================== ================ ================ ================ ================
spare area                      \-               43.4 um2         \-               39.6 um2
utilization of the core         55.07%           55.34%           84.92%           84.96%
setup slack, SS                 +40.3 ps         +21.2 ps         +56.0 ps         +60.7 ps
hold slack, FF                  +17.0 ps         +17.8 ps         +19.2 ps         +18.9 ps
setup slack in shift, SS        +2,212.6 ps      +2,234.5 ps      +596.0 ps        +594.1 ps
=============================== ================ ================ ================ ================

The spares take 0.19 points of the tile's utilization and 0.03 points of
the top's. Their leakage, read in a development build of the first plan
(run spare_cells, section 2), is 0.16 uW in the tile and 0.13 uW in the top
at TT, about 1% of the standard cells'. Each spare flop adds 0.49 fF to its
clock net and, at TT, about 2 uW of clock-pin power at 1.2 GHz.

The spare gates cost no timing: a tile built with the gates alone had the
clock tree of release 1.2 and its slack within 0.3 ps. The flops change the
tree, since each is a sink, and the tile and the top are placed and their
trees built around them. The tile's worst setup path in release 1.3 is the
near input cmd_valid into the tile control's read_slot_q[0], whose capture
register is clocked 46.7 ps before the mean arrival and whose data path
carries two hold buffers, at +21.2 ps against +40.3 ps in release 1.2. The
top reads the tile's new timing views and is placed again; its worst path
is at +60.7 ps against +56.0 ps.

14.6 Check
----------

make report-spares-tcam_tile and report-spares-tcam_top hold a level's
final layout to this section. They report the spares by kind and by
cluster, the furthest logic cell from a cluster centre, the utilization
cost and the longest scan step at a spare flop, and fail on a missing kind,
a cluster short of its cells or holding more than its plan, a spare of another cell than planned, a spare
more than 7.2 um from its cluster's centre, a free spare input that is not
on its cluster's TIELO, a free gate output that is not open, a free flop
output that reaches, through buffers and inverters, anything but scan
inputs and scan_out ports, a free gate, buffer, tie cell or tie net without
dont_touch, a spare flop with dont_touch, a spare flop not clocked from its
planned clock port through the tree, not on the scan-enable tree or not on
a chain of its own clock domain, a broken chain or one over 400 flops, and
a logic cell more than 30 um from every cluster centre. Spares that a
change has used are named to the check, which then counts them in the mix
without the tie and open-output rules. make test-report-spares runs ten
edited copies of the routed levels (a cluster removed, a free flop driving
logic, dont_touch swapped, a spare moved, a free input tied high, a chain
broken, a flop moved to the other clock, one kind removed from one cluster
alone, a second spare of one kind added to one cluster, and a chain
lengthened past 400 flops with every chain still whole)
and shows each fail on its rule. Whole chains and their length are two
rules, and the length rule names each chain over the limit.

14.7 Equivalence
----------------

The sign-off command's equivalence check takes the spares as they stand.
The project's own proofs of a final netlist against the RTL read a copy of
the netlist from which each idle spare flop is dropped: one whose D input
is tied and whose output reaches, through the buffers and inverters of its
scan step, only scan inputs. In functional mode nothing shows such a flop,
and the proof would find no partner for it. The copies of release 1.3 drop
all 30 spare flops of the top and 34 of the tile, and the top's proof
passes (make GRADE=1200 SPARES=1 equiv-grade-tcam_top), as does the tile's
with its spares placed (equiv-place-tcam_tile).

15. Release 1.3.1 change
========================


Release 1.3.1 adds SLOTS to SHADOW_ERROR (bits 23 to 20) as a change of
release 1.3's routed top that alters metal and via masks only. Every gate
and flop of the change is a spare cell of release 1.3, so the base layers,
the placement, the fill and the clock tree are those of release 1.3.

15.1 Function
-------------

Bit 20 + s of SHADOW_ERROR is 1 where slot s's shadow word failed parity in
the load that last set the record. The four slot flops are loaded with the
spill's failed-word vector at every load error, in the branch that sets
shadow_valid, and are kept otherwise. They have no reset and no clear. The
read multiplexer gives SLOTS only while shadow_valid is 1, so SLOTS is
cleared and kept exactly as valid, tile and bucket are. The interface
specification gives the register's reset value, clears and meetings.

In the routed top the change is the following logic between existing nets.
The kit's flops give QN only, so register outputs are taken inverted.

============================ ====================================================
Signal                       Taken from
============================ ====================================================
record load                  D of shadow_parity (rst_n and load_error)
failed words 0 to 2          QN of the spill's failed_q[0..2]
failed word 3 (word_fail)    net traced by structure: the nearest net that
                             every failed_q D input reads and the record load's
                             gates do not; the proof decides that it is right
access state, write, target  QN of the register core's state_q, write_q, target_q
record valid                 QN of shadow_valid
present read-data inputs     D nets of read_data[20..23], which move to the new
                             OR outputs
============================ ====================================================

The slot flops take load ? failed words : their own value. Each read-data
bit 20 + s becomes its present D input ORed with (state_q = ACCESS_EXECUTE,
not write_q, target_q = TARGET_SHADOW_ERROR, shadow_valid and slot s).

15.2 Gates on spare masters
---------------------------

The change's logic is written as a module whose ports are these nets and
the slot flops' pins, and synthesized with only the spare gates' masters
allowed. The gate list is given in the following table.

=============== ======= =================================================
Master          Count   Use
=============== ======= =================================================
OAI22x1 (RVT)   3       hold multiplexers of slots 0 to 2 (inverting)
AO22x1 (RVT)    1       hold multiplexer of slot 3
INVx2 (RVT)     7       load select, slot outputs, decode terms
NAND2x1 (RVT)   4       access and target decode
NOR2x1 (RVT)    2       access and target decode
AND2x2 (RVT)    1       target decode
OR2x2 (RVT)     1       write and valid terms
AO21x1 (RVT)    4       OR into read_data[20..23]
SDFHx1 (LVT)    4       slot flops, from spare flops
=============== ======= =================================================

A spare flop keeps its clock, scan input and scan enable, so the scan
chains keep their length and order. Only its D input moves from the tie to
the hold multiplexer, and its QN gains the read logic as loads.

Each gate takes the free spare of its master nearest to its aim, the mean
place of the other members of its nets. Spares are then moved or swapped
while that shortens the change's wires, with the read-data nets weighted
eight times, since the present read-data logic is among the spine's
slowest paths. No spare may lie more than 40 um from its aim, measured
along x plus y. A spare flop serves only in the clock domain of the
register that it becomes (core_clk here).

The first run of the change on release 1.3 as first built took its four
ORs from clusters up to 35 um from the read data register, and missed
setup there by 5.7 ps at SS. That was a finding about the spare plan, not
about the change: a field added to a read word takes one qualified OR a
bit in front of the read data register. The plan was revised for that
general case (section 14.2): every cluster of the spine holds two AO21 and
the read data register has a cluster of its own, and release 1.3 was built
again with it. The figures of this section come from the change on that
build: it took 27 spares from five clusters, read_data (10), reg_core (6),
repair (5), west1 (4) and west0 (2, gates), each at most 28.1 um from its
aim (make final-slots, reports/metal_eco/spares.txt).

15.3 Masks
----------

The top's signal nets are routed on M1 to M7 (vias V1 to V6), and M8 and
M9 carry only the power grid. The change unroutes and routes again only
the nets whose pins change: its new nets, the tapped nets, the moved
read-data inputs and the tie nets that lose loads, 50 nets on release 1.3.
The router's incremental run moved no other net. The masks that may change
are therefore M1 to M7 and V1 to V6; the change's wiring differs from
release 1.3's on M1, M2 and M3 (50 nets each), M4 (35), M5 (15), M6 (8)
and M7 (7) (make changed-masks-slots). The base layers, V7, M8, V8 and M9
stay as release 1.3 has them, and the sign-off configuration holds them in
its frozen table with no cell added, removed, moved or resized and at most
50 nets rerouted.

15.4 Timing
-----------

The changed top is extracted and timed in the functional, MBIST and shift
modes at SS and FF with the grade's constraints, and the stage stops on a
miss at the change's endpoints. On release 1.3 the read data register's
bits 20 to 23 keep +83.5 ps of setup at SS and +44.4 ps of hold at FF, and
the slot flops +82.3 ps and +30.6 ps. The sign-off command's slack check
then judges every path of the changed top, the tapped nets' other endpoints
among them. A miss on the change's paths would have to be mended with
spares alone: a hold miss with a spare buffer or a pair of spare inverters
as delay, a setup miss with spares nearer the path. The flow does not do
either by itself.

15.5 Test
---------

The testbench runs with the slots bench patch on the patched RTL and on
the final netlist. The scan shift simulation runs through every chain of
the final netlist with the traced chain lengths, which the change leaves
as they are, and the BIST runs on the final netlist.

15.6 Proof
----------

The sign-off equivalence check compares the final netlist with the
patched RTL's own synthesis (files.synth). The project's equivalence job
of release 1.1 proves the final netlist against the patched RTL, with the
tiles as boxes and scan_en and test_mode held low (make equiv-slots). Its
copy of the netlist drops the idle spare flops (section 14.7) and gives
each spare flop that the change took the name of its register in the
patched RTL, from the stage's record of them, since a metal-only change
cannot rename a cell and the proof found no relation for them under their
spare names. That proof also decides that the traced word_fail net is the
right one: the same job rejects a copy of the final netlist in which slot
3 reads a partial term of the parity OR in place of word_fail (make
test-equiv-slots).

16. Compact derivative
======================

Release 2.0 is a derivative of the block for a chip that carries it
sixteen times in a smaller slot: at most 100,000 um2 for the block and
20,000 um2 for each tile, against 117,763 um2 and 24,133 um2 in releases 1.0
to 1.3.1. It has release 1.3.1's function, SHADOW_ERROR SLOTS included,
built from RTL at the 1.2 GHz grade's 0.833 ns with spare cells, in an
outline of its own. Its limits are those of the sign-off configurations
tcam_tile_compact and tcam_top_compact: the 1.2 GHz grade's limits with the
smaller die. Releases 1.0 to 1.3.1 are built as before and keep their
figures.

16.1 Function and build
-----------------------

The RTL is release 1.0's with the error count's patch and then the slots
patch applied to a copy, and the bench runs with both bench patches.
SHADOW_ERROR SLOTS is synthesized and placed with the spine like any other
logic; no spare cell of release 1.3 carries it. Module, clock, mode and
port names, the ports and their order along each edge, the latency of 11
cycles and the targets of section 13.1 stay as they are.

make GRADE=1200 SPARES=1 OUTLINE=compact builds the derivative in
build/compact_1200 with the same stages as release 1.3, spare stage
included. The outline's settings stand in one file for each level
(flow/tcam_tile/outline_compact.tcl, flow/tcam_top/outline_compact.tcl),
which the flow reads after the grade's. They give the sizes of the
following sections, and the level's scripts derive every position from
them and from the macros by query: the tile's row count from the south
band, the macros from the pin column and the channels, the pins from the
edge, the top's tiles and die from the routed tile's abstract, the grid's
pairs from the tiles' centre lines and the spare clusters from the macros,
fences and units, by the rules of section 14.

16.2 Outline
------------

The sizes follow from the macros and the data flow as given in the
following table. The macro is 16.72 x 84.0 um with its 267 signal pins
(128 write data, 128 read data, 8 address, chip enable, write enable, clock)
on one long edge on M4, and obstructs M1 to M4. M5 and M6 cross it, apart
from the tile's M5 straps.

============================ ========================================== ===========
Size                         Rule                                       Value
============================ ========================================== ===========
collar                       2 um strip in front of the pins, free of   4.5 um
                             cells for pin access, and 2.5 um of cells:
                             a collar's 80 um2 (release 1.3) over the
                             84 + 6 um of its fence is 36 %, within
                             15 um of every pin
slot channel                 two collars and 3 um between them for the  12.0 um
                             slot compare, the copy path and the
                             buffers of the long wires (about 56 um2 a
                             slot); track count in section 16.3
pin column                   the port registers (u_index, u_priority,   12.0 um
                             u_control, 405 um2) at 35 % of a 12 um
                             column over the core height
south band                   the buses to every channel (section 16.3)  12.0 um
                             and their drivers, 381 um2 in release 1.3,
                             at 17 % of the band
tile core width              12 um pin column, four slot pairs of       194.24 um
                             16.72 + 12 + 16.72 um on the site grid,
                             0.128 um between pairs
tile core height             84 um macros and the 12 um band, as the    96.12 um
                             fewest rows that are 4 more than a
                             multiple of 8 (356), so that the macro
                             pins meet the M4 tracks
tile outline                 core and 1.08 um on each side              196.40 x 98.28 um
                                                                        (19,302 um2)
tile pin column              179 signal pins at 0.288 um (every sixth   2.0 to 57.4 um
                             M4 track) in 7 groups 0.96 um apart,
                             south to north as in section 9, so that
                             the top pin stands 40.9 um below the
                             north edge, more than the 27 um clear of
                             the keep-out beside the north-east tile
spine channel                the monitor's keep-out from 1 to 26 um     54.0 um
                             east of the centre line with 1 um to the
                             east tiles, as 1 um lies between the
                             keep-out and the centre line; the tiles
                             are mirrored about the centre line, so
                             twice 27 um. The spine's cells (section
                             16.4) cover 19 % of it.
channel between the tiles    no cells and no signals: the tiles' pins   12.0 um
                             face the spine only; the M7 straps cross
                             it. Kept at 12 um, the most allowed,
                             since the die meets its limit with it
                             (see below)
die width                    two tiles, the spine channel and 2.16 um   451.12 um
                             margins
die height                   two tiles, the 12 um channel less the      213.03 um
                             step that puts the north tiles on the M4
                             pitch, 2.16 um below and whole rows above
die                          96,101 um2, 2.12 times as wide as tall
============================ ========================================== ===========

The tile's utilization is an outcome of these sizes. The requirements' 54%
would need about 24,000 um2 of tile core for the tile's 12,960 um2 of
macros, cells and taps, beyond the 20,000 um2 tile, so release 2.0 departs
from it. Macros, cells and taps cover 68.4% of the tile core after
placement and 69.4% of it routed, and make check-floorplan-tcam_tile holds
the tile to 69 +/- 2%, so that a change to the outline or the cells shows.

The registers of the slot compare (edge 5: match, parity error and rule
ID, 17 a slot) are placed by the placer in the south band beside the
buses, not in the 3 um middle of the slot channel, and only a sixth of a
slot's compare logic stands in its channel. The compare paths keep
+91.2 ps of setup there in the routed tile, so no fence holds them to the
channel.

The south pins of the top (220 at 0.192 um in five groups) span 46.1 um of
the 54 um spine, and the 30 result pins stand on the north edge west of
the keep-out, in the same order as before.

16.3 Channel tracks
-------------------

The tracks of the slot channel, the south band and the first macro,
against the nets that cross them, are given in the following table.
Vertical nets use M3 and M5, horizontal nets M2, M4 and M6, at the kit's
pitches of 0.036 um on M2 and M3, 0.048 um on M4 and M5 and 0.064 um on
M6. The tile's M5 pairs (0.12 um at 0.072 um, every 5.4 um) and M6 pairs
(0.288 um at 0.096 um, every 5.4 um) are counted off. The planned nets come
from the buses; the routed counts were measured on the routed tile across
cut lines by the design review (Mafikeng-TCAM Design Review, section 7).

============================ ============================================ ==============
Place                        Tracks and nets                              Share
============================ ============================================ ==============
slot channel, vertical       M3 333 and M5 236 tracks in 12 um. Each      37 % planned,
                             of the 534 macro pins leaves on M4 into its  slot 0 about
                             collar in front of it, so the vertical nets  55 % routed
                             are the buses from the south band: write
                             data 128, key 53, command and address 20,
                             BIST 10, about 210 a channel as planned. The
                             routed tile carries 309 to 319 nets across
                             slot 0's channel and 195 to 242 across the
                             others
over a macro, vertical       M5 328 tracks of 348 are free of straps      not needed
                             over each macro, so the buses may also
                             cross a macro on M5
over a macro, horizontal     M6 is the one horizontal layer across a      71 % over
                             macro. 801 nets cross slot 0's active macro  slot 0
                             on M6, on 1,132 free tracks, since the
                             nets between the pin column and the slots
                             take the shortest way over it, and the
                             global route's tightest area (119%) lies
                             there
south band, horizontal       M2 264 signal tracks (6 a 0.27 um row,       43 %       
                             shared with the cells' pins), M4 250, M6
                             164 tracks in 12 um against about 290
                             nets: key 53, write data 128, command 37,
                             BIST 10, read data 32, results 28
============================ ============================================ ==============

The first global route of the compact tile used 18 % of M2, 37 % of M3,
25 % of M4, 17 % of M5 and 29 % of M6, with no overflow (run
compact_floorplan). The M6 over slot 0's active macro is the tile's
tightest resource, and a later change that adds nets between the pin
column and the slots should keep to M5 there.

16.4 Spine
----------

The spine's cells by unit in the compact top's final layout, counted on
its final DEF without fill and tap cells, are given in the following table
with release 1.3's area in brackets. They total 14,594 cells and 2,063 um2
and cover 19% of the spine channel less the monitor's keep-out
(54 x 210.9 - 625 = 10,760 um2), so the channel is set by the keep-out and
by the wires to the tiles, not by the cells.

==================== ========== ================
Unit                 Cells      Area (um2)
==================== ========== ================
u_spill              4,107      685.7 (685.5)
u_reg_core           1,586      253.1 (252.9)
u_repair             1,543      206.3 (200.9)
u_key_input          944        192.9 (193.1)
u_merge              833        144.6 (141.1)
u_command            645        99.9 (97.5)
u_reg_port           260        44.1 (44.2)
u_bist_sequencer     251        40.4 (39.8)
u_error_count        178        24.8 (25.2)
resets and glue      37         5.7 (5.6)
spares               315        39.6 (39.6)
tree, repair, ports  3,895      326.0 (322.8)
==================== ========== ================

SHADOW_ERROR SLOTS adds its slot registers to u_repair and its read field to
u_reg_core, synthesized with them; its cells are counted in those rows.

16.5 Budgets
------------

The tile ports keep the budgets of section 13.3 (outside 533 ps for the key
and the reset, 433 ps for commands and BIST start, 533 ps for outputs). The
outside needs are derived again from the compact distances in the
following table, at 0.7 ps/um of buffered wire, with the register, setup
and clock balance of section 11 unchanged.

====================================== ========= ========= =========== ========
Tile ports                             Distance  Distance  Outside     Budget
                                       (before)  (now)     need        outside
====================================== ========= ========= =========== ========
core_rst_n, key\_ (inputs)             190 um    152 um    260 - 27 =  533 ps
                                                           233 ps
cmd\_, bist_start (inputs)             150 um    110 um    200 - 28 =  433 ps
                                                           172 ps
lookup\_, rsp\_, bist\_ (outputs)      150 um    110 um    150 - 28 =  533 ps
                                                           122 ps
====================================== ========= ========= =========== ========

The distances run from the edge-0 registers at the spine's south end to the
north tiles' key pins (27 um across and 125 um up), and from the middle of
the spine to the farthest command and result pins. Every outside need
shrinks by 27 to 28 ps. Inside the tile the port registers spread over the
96 um pin column while the pins end 57.4 um up, so a register stands up to
about 60 um from its pin (45 um on average for the key), against 20 um in
section 11. At 0.7 ps/um that adds up to 28 ps to an inside need, which
stays well within the inside budget (50 + 28 ps of 270 ps for the key,
240 + 28 ps of 370 ps for commands, 100 + 28 ps of 270 ps for outputs). The
split is therefore kept, so that the tile's views and the top's constraints
keep the grade's form. The ports remain the tile's tightest class (near
inputs +26.3 ps at SS), while the spine keeps +115.8 ps and more on its
side; moving 27 ps of each budget to the tile would even the two, and was
not done, because the tile meets its budgets and a new split would need
constraints of the derivative's own.

16.6 Power grid and feed
------------------------

The tile keeps the grid of section 10: M1 rails, and M5 and M6 straps every
5.4 um. At the top the M7 and M9 pairs stand centred on the tiles' centre
lines and on the spine's, as before. The west and east centre lines now lie
250.40 um apart. The M9 pairs take 6 pitches of 41.73 um across them, 11
straps a rail. A tile's current enters the top's grid at its M6 pins and
runs up M7 to the nearest M8 strap, so the M7 pairs take 48 pitches of
5.22 um and the M8 straps a 5.4 um pitch, half of release 1.3's. The M7
pairs leave no strap over the 1.08 um of core between each outer tile edge
and the core edge, and the M5 and M6 straps there would stand unconnected,
so the core grid keeps 1.62 um from the outer edges of the tiles.

The feed is modelled as a chip can build it. Each M9 pair holds a VDD and a
VSS strap 2.6 um apart, so bumps at the same heights on both, as releases
1.0 to 1.3.1 assumed until release 2.0.1, would overlap. In every top the
two rails' rows alternate every 25 um: each strap holds a 16 um bump every
50 um, and the rows of a pair stand centred on it. In the compact top that
gives four bumps a strap in the 213 um die, the VDD rows from 11.0 um and
the VSS rows from 36.0 um up (signoff/tcam_top_compact.power.toml), and in
the 226 um die of releases 1.0 to 1.3.1 four a strap, from 17.5 um and 42.5
um (signoff/tcam_top.power.toml). Both files are written by
scripts/bump_sources.py --staggered and compared with the final DEF by make
check-bump-sources. The chip must place the block on its bump grid with
these rows.

The top's drop on the BIST workload over the March window, from the
sign-off command's runs on routed layouts, is given in the following
table. The tile's own drop on that workload is 0.61% (VDD).

=============================================== ============= ==========
Grid and feed                                   Top, BIST     Limit
=============================================== ============= ==========
M7 10.43 um, M8 10.8 um, rows centred on both   1.99% (VDD)   2.0%
rails
M7 10.43 um, M8 10.8 um, rails staggered        2.08% (VSS)   2.0%
M7 10.43 um, M8 5.4 um, rails staggered         1.53% (VSS)   2.0%
M7 5.22 um, M8 5.4 um, rails staggered          1.33% (VSS)   2.0%
=============================================== ============= ==========

The drop was first estimated before routing by make ir-estimate (the placed
top at 0.7 V, the tiles at the compact tile's sign-off power, the spine's
cells at release 1.3's, M8 and M9 at M7's resistance). It gave 0.61% on the
functional workload and 0.83% on the BIST workload, where the sign-off
command later read 1.40% and 1.99% on the same grid. The estimate spreads
each tile's current over the whole of its supply pins and takes about 40% of
the drop that the sign-off finds at the tiles, so it compares grids but does
not give the figure. The grid was chosen from the sign-off runs of the
table (run compact_floorplan), and the release's figures stand in section
16.12.

16.7 Floorplan iterations
-------------------------

Each floorplan was judged at placement and global route by its congestion
map, its picture and the worst paths by class before it was routed, and
the four iterations are recorded in run compact_floorplan. The first placed
the outline of section 16.2 with release 1.3's spare rules and tree. It
routed with no overflow and met timing, and its tile's worst path, a near
input, kept +20.3 ps. The second built the clock trees without the spare
flops (section 16.8) and joined them to their chains by both steps
(section 16.9). The third centred the bump rows on the straps, and the
top's sign-off then read 1.99% on the BIST workload. The fourth halved the
M7 and M8 pitches and staggered the two rails' bumps (section 16.6), which
changed the top's grid alone.

16.8 Clock trees
----------------

The trees are built with release 1.3's settings, but the spare flops take
no part in them. They leave their clock nets while the tree is built, and
each then joins the leaf of the nearest register that the tree clocks from
the same port through buffers alone. The tile's worst paths are its port
inputs in every build. Their capture registers are timed 30 to 47 ps before
the reference register of the port budgets at SS, and after it at FF, so
that hold repair puts two to five buffers on their paths. This is not a
fault of the tree: at nominal the port registers stand within about 7 ps of
the median sink, and the difference is the sign-off's 5% derate on the
reference register's late arrival against the capture register's early
one, with no credit for the tree that both share (run slots5_clock; the
explanation that the macros pull the mean up, given here before, was
wrong). The setup slack at SS of the builds
that measured the spare flops' effect (run compact_floorplan) is given in
the following table.

================================== ============ ============ ===============
Tile                               Worst path   Near inputs  Capture before
                                                             the mean
================================== ============ ============ ===============
release 1.3, flops in the tree     +21.2 ps     +21.2 ps     46.7 ps
release 1.3, flops after the tree  +41.9 ps     +48.1 ps     44.6 ps
compact, no spares                 +15.6 ps     +15.6 ps     29.5 ps
compact, flops in the tree         +23.9 ps     +25.3 ps     37.6 ps
compact, flops after the tree      +26.3 ps     +26.3 ps     39.2 ps
================================== ============ ============ ===============

In release 1.3's tile the setting moved the near inputs' capture register
by 2.7 ps against the mean, and the remaining 24.2 ps of their gain came
from the hold repair, which left one buffer on the worst near input in
place of two. In the compact
tile the spares cost no setup margin: the tile with them keeps more than
the one without, and the setting moves the worst path by 2.4 ps, which is
within what other differences between builds move.

The compact tile's latency at SS is 248.5 to 323.1 ps (74.7 ps of skew).
The top's tree reaches the tiles' clock pins from 125.2 ps at SS, and its
latest sink is a spare flop that joined a leaf 30.8 um away, at 423.6 ps.
The mean arrival at the top's registers, from which its port budgets
count, is 407.0 ps at SS.

16.9 Spare cells
----------------

The clusters are placed again by the rules of section 14 from the compact
macros, fences and units: 17 clusters and 340 cells in the tile, 15
clusters and 315 cells in the top. A spare flop joins its chain in front of
the chain flop where the step into it and the step out of it add the least
wire over the step that they replace, on a chain of its own clock domain
that is short of 400 flops, and with neither step across a macro or a tile.
Most joins split a step that the chain had anyway. The longest step into a
spare flop is 61.2 um in the tile and 87.2 um in the top, where it splits a
90.6 um step from scan_in[28] into the chain. No join adds more than
6.5 um of wire to a tile chain or 48.5 um to a spine chain.

16.10 Keep-out crossing
-----------------------

At the north edge the spine channel narrows to the 28 um west of the
monitor's keep-out for its 25 um, where the output registers (edge 10) and
the 30 result pins stand. Edge 9 stands in the middle of the spine (90 to
94 um up), so the paths from edge 9 to edge 10 run up the narrowed channel,
and the result outputs leave from it. The north-east tile's highest pin
stands 18.2 um below the keep-out, so no wire to a tile passes it. At
0.833 ns the result outputs keep +166.5 ps of setup at SS in func mode in
the routed top (path classes of run compact_closure), and the edge-9 to
edge-10 paths kept +253.3 ps in the second iteration's layout, as the
design review timed them (Mafikeng-TCAM Design Review, section 7).

16.11 Hand-off
--------------

make handoff-2.0 writes the derivative's views, the same set as every
release hands off (Mafikeng-TCAM Integration Notes, section 1), into
build/compact_1200/handoff: the GDS, the abstract, Liberty at SS, TT and
FF, the netlist, SPEF, the constraints of each mode, and the scan and BIST
descriptions. The Mafikeng-TCAM Integration Notes give what differs for the
chip.

16.12 Sign-off figures
----------------------

The derivative's figures from the sign-off runs of run compact_closure are
given in the following table, with the drops on the worse rail. The record
of the clean run, release_2.0, repeats them.

============================= ================== =================== ===================
Figure                        Limit              tcam_tile_compact   tcam_top_compact
============================= ================== =================== ===================
setup slack, worst mode at SS at least 0 ps      +29.7 ps            +40.1 ps
hold slack, worst corner      at least 0 ps      +15.9 ps (FF)       +18.2 ps (FF)
flat timing, both levels      at least 0 ps      \-                  +40.0 ps setup at
                                                                     SS, +8.2 ps hold
                                                                     at FF
SLVT share of the cells       at most 35%        5.35%               0.53%
static drop, functional       at most 1.0%, 2.0% 0.48% (VDD)         0.93% (VDD)
static drop, BIST, March      at most 1.0%, 2.0% 0.61% (VDD)         1.33% (VDD)
window
drop sum of both levels       at most 3%         1.41% (VDD)         \-
                                                 functional, 1.94%
                                                 (VDD) BIST
power                                            30.7 mW functional, 129.9 mW functional,
                                                 43.7 mW BIST        182.0 mW BIST
die                           at most 20,000 and 19,302 um2          96,101 um2
                              100,000 um2
utilization after routing     outcome            69.41%              \-
cells after synthesis         at most 40,000 and 8,331               10,527
                              24,000
mutants caught                26 of 30, 14 of 20 passes              26 of 30, 19 of 20
                                                                     (release 2.0.1)
============================= ================== =================== ===================

Both levels also meet the bench's targets at 0.833 ns: latency 11 on every
result, a lookup rate of 1.16297 per ns, a fenced bucket loaded in 95
cycles and the March in 5,126 cycles. The tile gives SIGNOFF PASS. At
release 2.0 the top passed every check but the mutant score, 24 of 30 with
release 1.3.1's six survivors. Release 2.0.1's testbench checks the macros'
enables (section 3.2), which catches two of them, and the top's score is
26 of 30 (Mafikeng-TCAM Release Notes).

17. Five-slot derivative
========================

Release 3.0 is a derivative for a switch that needs 5,120 rules in each
block, 25% more than releases 1.0 to 2.0. It has release 2.0's function
(release 1.0's RTL with the patches of releases 1.1 and 1.3.1) at
SLOTS = 5, with 40 macros, at the 1.2 GHz grade's 0.833 ns with spare
cells, in an outline of its own. Its limits are those of the sign-off
configurations tcam_tile_slots5 and tcam_top_slots5: the 1.2 GHz grade's
limits with cell ceilings of 50,000 (tile) and 26,000 (spine) and at most
30,200 um2 for the tile and 147,200 um2 for the die, 1.25 times those of
releases 1.0 to 1.3. Releases 1.0 to 2.0 are built as before and keep
their figures.

17.1 Function and build
-----------------------

The RTL is release 1.3.1's patched copy with the derivative's patch set
(eco/slots5) applied on top, so that release 1.0's RTL stays frozen. Module,
clock, mode and port names stay as they are, and so do the top's ports,
their edges and their order along each edge, the latency of 11 cycles and
the targets of section 13.1. The derivative changes the sizes of section
1.1, the response transfer between a tile and the spine (section 17.3), the
register map (section 17.4) and the tile's pins.

make GRADE=1200 SPARES=1 SLOTS=5 builds the derivative in build/slots5_1200
with the stages of release 2.0, spare stage included. Its outline's
settings stand in flow/tcam_tile/outline_slots5.tcl and
flow/tcam_top/outline_slots5.tcl, and the level's scripts derive every
position from them and from the macros by query, as in section 16.1.

17.2 Sizes
----------

The sizes that follow from tcam_pkg are given in the following table.

========================= ========================== ========== ==========
Quantity                  Rule                       SLOTS = 4  SLOTS = 5
========================= ========================== ========== ==========
Rules                     4 x 256 x SLOTS            4,096      5,120
Macros                    8 x SLOTS                  32         40
Spill table entries       SPILL_ENTRIES              8          10
Spill table buckets       SPILL_ENTRIES / SLOTS      2          2
Priority pairs a bucket   SLOTS x (SLOTS - 1) / 2    6          10
Compare slots on the key  4 x SLOTS                  16         20
Response beats of a load  SLOTS x 128 / rsp width    16         10
Tile signal pins          section 17.7               179        213
========================= ========================== ========== ==========

Section 1 excludes SLOTS = 5 with an 8-entry spill table, which would hold
one bucket, so that a software fence would leave no room for a repair
(Mafikeng-TCAM Design Review, case S2). The derivative's table holds two
buckets of five entries, so a software fence still leaves one slot for a
repair, as at four slots. A rule ID has 15 bits and can name 32,768 rules,
so it covers 5,120 rules without change.

17.3 Response transfer
----------------------

The tile's response bus (rsp_data) is 64 bits wide in the derivative, so a
128-bit shadow word takes two beats, low half first. READ_BUCKET returns
2 x SLOTS beats (slot 0 bits [63:0] and [127:64], then slot 1 and so on),
READ_SLOT two beats, and SELECT_READ one beat with the select half in bits
[31:0] and zeros above. The beats of one read still follow each other in
consecutive cycles, starting at most four cycles after the command beat.
The spine's loader and readback take two beats a word, and a load's
parity check covers each word when its second beat arrives.

The wider bus keeps the repair within its 100 cycles (section 17.5). It
adds 32 tile pins on the spine edge and 32 wires from each tile to the
spine's command unit.

17.4 Register map
-----------------

CONFIG reads SLOTS = 5 and 10 spill entries. The BIST result of the 40
macros takes two registers: BIST_RESULT holds bits 0 to 31 of the fail
vector and BIST_RESULT_HIGH (0x0008) bits 32 to 39 in [7:0], with the bit
of tile t, copy c and slot s at t x 2 x SLOTS + c x SLOTS + s as before.
SHADOW_ERROR gives its failing slots in [24:20]. RULE_COMMAND and
READBACK_COMMAND take slots 0 to 4. The Mafikeng-TCAM Interface
Specification gives the changes in full.

17.5 Repair at five slots
-------------------------

A repair is delayed when something else takes the loader, the command bus
or the tile first. At four slots three such cases exceed the 100 cycles of
the requirements, and section 4.3's table misses them (Mafikeng-TCAM Design
Review, section 9, R1 and R2):

* A software fence command that reaches the core just before two parity
  reports, for buckets X and Y in two tiles, takes the loader first, because
  a fence in progress holds off every new repair load. Y then waits for the
  fence's load, X's load, X's copy, the slot's release and its own load,
  22 + 22 + 33 + 8 + 22 = 107 cycles.
* A software unfence that reaches the core while Y waits for X's slot holds
  off Y's load until the unfence's copy has taken its idle cycle, and its
  COPY_CLEAR keeps Y's tile from taking a READ_BUCKET meanwhile. After X's
  load and copy the unfence's copy can wait up to 32 cycles more for the
  next idle cycle, 22 + 33 + 32 + 22 = 109 cycles.
* Both together, with the unfence of the fence that was loaded first,
  22 + 22 + 33 + 32 + 22 = 131 cycles.

The derivative keeps the 100 cycles by two changes. The response bus is 64
bits wide (section 17.3), so a load takes 16 cycles in place of 26 at five
slots. And a new repair load is chosen ahead of everything but a clean
load's FENCE_SET and a repair's COPY_CLEAR: it no longer waits for a
software fence or unfence in progress, nor for a waiting rule or select
write, and a software unfence sends no COPY_CLEAR to a tile while a repair
report for that tile waits for a slot or for the loader. Only one new load
goes ahead of a waiting fence, unfence or register job, however, and the
next one waits for that job, which an unfence then takes without waiting
for a report of its tile. The order in which the spine's command unit takes
its jobs is then given in the following table.

===== ================================================= ==========================
Order Job                                               Waits for
===== ================================================= ==========================
1     FENCE_SET of a clean load                         nothing
2     a repair's COPY_CLEAR                             its tile's earlier copy
3     a new repair load                                 a free slot, the loader,
                                                        and a waiting fence,
                                                        unfence or register job
                                                        that one load has passed
4     a software fence: FENCE_SET on a loaded slot, or  a free slot, the loader
      a load
5     a software unfence's COPY_CLEAR                   no repair report of its
                                                        tile waiting, unless one
                                                        load has passed it
6     rule, select and readback commands                section 3.3
===== ================================================= ==========================

A software fence or unfence still keeps the register port busy until it is
acknowledged, so software never has two of them in progress. A load that
has been granted is never stopped. A blocked repair load (its tile waits
for a copy, or a readback is sending beats) also holds a software fence
behind it, for up to about 33 cycles.

The two rules of section 4.3 that keep a rule write and a repair of the
same bucket coherent hold in the new order as well.

The cases at SLOTS = 5 are given in the following table for the order of
section 4.3 with 32-bit responses and for the derivative. A load takes the
report to READ_BUCKET, the beats and the FENCE_SET, which is 6 cycles and
one a beat. A copy waits up to 33 cycles for the idle cycle that the key
builder leaves in every 32, and a slot is released 8 cycles after its copy.

=========================================== ============================== ======== ============
Taken first                                 Steps                          Section  Derivative
                                                                           4.3,
                                                                           32-bit
=========================================== ============================== ======== ============
rule write, software holding the other      write (a beat in the           99       74
slot (section 4.3)                          derivative), X load, X copy,
                                            release, Y load
software fence load granted just before     fence load, X load, X copy,    119      89
the reports                                 release, Y load
software fence load, then a rule write      as above, write before Y       125      89, the
ahead of Y's load                                                                   write waits
software unfence while Y waits for X's      X load, X copy, the unfence's  117      73, the
slot                                        copy, Y load                            unfence
                                                                                    waits
software fence load, then the unfence of    fence load, X load, X copy,    143      89
that fence while Y waits                    the unfence's copy, Y load
software fence held, second repair waits    X load, X copy, release,       93       73
for the first                               Y load
BIST start while X loads and Y waits        X load, copy and release       \-       \-
                                            (57), then the run
=========================================== ============================== ======== ============

The worst case of the derivative is 89 cycles by the steps, a fence load
that was granted before the reports arrived. The RTL takes 91 cycles from
the first report to Y's FENCE_SET, and the testbench, which measures at
the ports from the first flagged lookup to the bucket's first lookup served
from the spill slot, reads 100 cycles in its worst round. The derivative
therefore meets the 100 cycles with no cycle to spare in that case.

A BIST start waits for the repair in progress and holds off the waiting
one (section 4.5). The run clears the spill table, the fence tables and the
failed-load table, so the waiting report is dropped, and its bucket, which
the run rewrites, is never fenced. The testbench leaves such a report out
of the 100-cycle measure.

The bound assumes at most four buckets with bad shadow words, the size of
the failed-load table. With five or more, each failed load can push another
bucket out of the table, the loads of those buckets repeat, and a real
repair waits about 16 cycles for each of them. Software therefore writes
every bucket that lookups reach, or runs the BIST, before it relies on the
repair, as at four slots.

A register access waits for repairs as at four slots (section 4.3), with a
load of 16 cycles, one repair load that may also pass a fence, and an
unfence that also waits for a report of its tile. A READBACK_COMMAND or
SELECT read that one load has passed holds the next load back for its beats,
up to 8 cycles, and the cases above have no such read. The longest waits at
SLOTS = 5 are given in the following table, counted as in section 4.3.

================ ============================================= ===================
Access           Steps                                         Cycles
================ ============================================= ===================
READBACK_COMMAND a copy of its tile sent just before, the      39 + 39 + 16 + 39
                 copy of the load on the bus, one load that    + 8 = 141
                 goes ahead and its copy, the read
SELECT read      the load on the bus, one load that goes       15 + 16 + 3 + 5
                 ahead, three COPY_CLEAR beats, the read       = 39
FENCE            the copies of both slots in its tile, one     39 + 39 + 16 + 39
                 load that goes ahead and its copy, its own    + 16 + 1 = 150
                 load and FENCE_SET
unfence          the copies of both slots in its tile, the     39 + 39 + 8 + 16
                 slot's release, the load of a waiting report  + 39 + 39 + 2 = 182
                 of its tile and its copy, its own copy
================ ============================================= ===================

17.6 Pipeline at 0.833 ns
-------------------------

The ranks of section 2 stay as they are. The key now fans out to 20
compare slots, and the farthest slot channel stands about 210 um from the
pin column, against 165 um in release 2.0, so the paths from the bucket
index (edge 2) to the macro address latch (edge 3) and from the slot
result (edge 5) to the tile result (edge 6) grow by about 45 um, or 32 ps
of buffered wire at SS. The tile result's priority picks the lowest of five
rule IDs in place of four, one more comparator level. The spill compare at
edge 7 covers 10 entries, and the edge-8 order takes 10 pairs a bucket.

The trial placement (run slots5_floorplan) measures these paths before
the layout is fixed. Where one of them keeps less than the grade's margin,
the first remedies are placement (the index copies of the far slots beside
their channels, as the collars are fenced) and then the RTL: the edge-2
copy of the far slots' address can be taken from the edge-1 key register
in a register of its own beside the channel, and the priority can compare
pairs of slots at edge 5 in the channel, both without a new rank.

Neither was needed. At global route the priority kept +39.4 ps and the
macro address path more than +100 ps, and routed the priority +87.4 ps,
while the tile's tightest class stayed the near inputs (+29.4 ps), which
the five slots do not lengthen (run slots5_floorplan). The ranks of
section 2 are therefore kept as they are.

17.7 Outline
------------

The sizes follow from the macros and the data flow as given in the
following table. The slot channel, collar, pin column and pin pitch are
release 2.0's (section 16.2), and the south band is set by the
requirements' 54% tile utilization. Ten macros in one row at release 1.0's
channel widths would give a die 2.78 times as wide as tall, beyond the
floorplan check's 1.6 to 2.4, so the derivative keeps the single row with
release 2.0's narrower channels and takes the area in the south band.

============================ ========================================== ===========
Size                         Rule                                       Value
============================ ========================================== ===========
collar, slot channel,        release 2.0's (section 16.2)               4.5, 12.0,
pin column                                                              12.0 um
tile core width              12 um pin column, five slot pairs of       239.81 um
                             16.72 + 12 + 16.72 um on the site grid,
                             0.128 um between pairs
macros                       10 x 16.72 x 84.0 um                       14,044.8 um2
tile core height             macros and a south band that holds the     122.04 um
                             cells and taps at 54% (about 1,780 um2
                             from the trial synthesis), as the fewest
                             rows that are 4 more than a multiple of 8
                             (452 rows, a south band of 38.0 um)
tile outline                 core and 1.08 um on each side              241.97 x
                                                                        124.20 um
                                                                        (30,053 um2)
tile pin column              213 signal pins at 0.288 um in 7 groups    2.0 to about
                             0.96 um apart, south to north as in         69 um
                             section 9; the top pin stands about 55 um
                             below the north edge, clear of the 27 um
                             beside the keep-out
spine channel                the monitor's keep-out from 1 to 26 um     54.0 um
                             east of the centre line, mirrored, as in
                             release 2.0
channel between the tiles    no cells and no signals, M7 straps only    12.0 um
die width                    two tiles, the spine channel and 2.16 um   542.27 um
                             margins
die height                   two tiles, the 12 um channel less the      about
                             step onto the M4 pitch, 2.16 um below and  264.7 um
                             whole rows above
die                          about 143,500 um2 of 147,200, 2.05 times
                             as wide as tall
============================ ========================================== ===========

The south band of 38 um is three times release 2.0's. It carries the same
buses to five channels in place of four, so its tracks are not the limit;
the placer spreads the band's cells and the slot compare over it.

17.8 Power and drop
-------------------

At 1.2 GHz an accessed macro counts 4.2 mW and an idle one 0.36 mW. In the
functional workload each lookup reads the five active macros of every
tile, and in the BIST run all 40 macros are accessed in every cycle, so a
tile's power grows by about a quarter over release 2.0's (30.7 mW
functional and 43.7 mW BIST), to about 38 mW and 55 mW. The die grows by a
half over release 2.0's, so the power a unit of area falls. The top keeps
release 2.0's grid rules (section 16.6): M7 and M9 pairs centred on the
tiles' and the spine's centre lines, the M7 pairs 56 pitches of 5.285 um
across the west and east centre lines (release 2.0's 5.22 um, so more
pitches across the wider tiles), M8 every 5.4 um, and the rails' bump rows
staggered. The M9 pairs take 8 pitches of 37.00 um across the centre lines,
15 straps a rail, which the drop estimate of the trial top preferred to 6
pitches (0.69% against 0.81% on the BIST workload, run slots5_floorplan).
The chip feeds each strap with a 16 um bump every 50 um, five a strap, the
VDD rows from 11.9 um and the VSS rows from 36.9 um up
(signoff/tcam_top_slots5.power.toml). The drop is judged on both workloads
and both rails at that feed and with the rows moved by a quarter, a half
and three quarters of the pitch. The routed top drops 0.94% (VDD) on the
functional workload and 1.35% (VDD) on the BIST one, and at most 1.41%
(VDD) with the rows moved; with the tile's own the sums reach 1.98% and
2.05% (VDD) (run slots5_closure).

17.9 Port registers and budgets
-------------------------------

The tile's port registers are clocked at the tile's median sink arrival. In
the derivative's routed tile, report-port-arrival-tcam_tile puts the key
registers 10 to 13 ps before the median of 274.7 ps at SS and the command
registers 13 ps before to 1 ps after it (run slots5_clock). The 30 to 47 ps
of section 16.8 is not an early clock. A port budget counts from a
reference register at the mean arrival, and the sign-off times that
register's clock late and the capture register's clock early, 5% either
way, with no credit for the tree that they share. At SS that puts the
capture register about 40 ps before the reference, and at FF it puts the
reference about 25 ps before the capture register for hold, so that hold
repair buffers every port input whose own path is shorter. Both belong to
the tile's side of each port path.

Each spine-to-tile and tile-to-spine path has 803 ps of the 0.833 ns cycle
after the 30 ps uncertainty. The outside needs follow section 16.5's method
from the distances of the trial top's placement, and the inside needs from
the distance between each pin and the farthest register of its class in
the trial tile, each at 0.7 ps/um beyond section 11's 20 um. The hold
buffers that make up 25 ps at FF take about 2.45 times as long at SS
(61 ps), and only the inputs need them. The margin left is shared evenly
between the spine and the tile. The derivation is given in the following
table, in ps at SS.

================================ ============ ============ ============
Step                             core_rst_n,  cmd\_,       lookup\_,
                                 key\_        bist_start   rsp\_, bist\_
================================ ============ ============ ============
outside distance                 181 um       176 um       185 um
outside need (section 11 by      260 - 6 =    200 + 18 =   150 + 25 =
distance)                        254          218          175
farthest register from its pin   25 um        110 um       222 um
inside need (section 11 by       50 + 4 = 54  240 + 63 =   100 + 141 =
distance)                                     303          241
reference against capture, SS    40           40           40
hold buffers for 25 ps at FF     61           61           \-
inside need in all               155          404          281
margin, shared evenly            394          181          347
outside budget                   450          310          350
inside budget                    353          493          453
================================ ============ ============ ============

The budgets stand in constraints/outlines/slots5.sdc, which
constraints/grade.sdc reads only when TCAM_OUTLINE is slots5, and in the
port entries of signoff/tcam_tile_slots5.toml. Releases 1.0 to 2.0 keep
those of section 13.3. The outside distances run from the key registers at
the spine's south end to the north-west tile's key pins, and from the
command unit, which the placer puts beside the register core 25 to 85 um
up the spine, to the north tiles' command and response pins.

Synthesis and repair take the time that a budget leaves, so the split
moves slack between the classes rather than adding it. In the routed tile
the far inputs went from +38.9 to +104.3 ps, the outputs from +64.0 to
+160.0 ps and the near inputs from +35.7 to +29.4 ps against the grade's
budgets (run slots5_floorplan). The top times the tile by its timing view,
whatever the split, and its spine-to-tile and tile-to-spine paths keep
+114.4 and +114.8 ps at SS in the routed top. There the spine takes more
than its share on the responses, because each tile's rsp_valid gates the
64 response bits in the command unit (44 loads on one net), so the
distance rule does not bound the spine's side of those paths.

17.10 Spare cells
-----------------

The clusters follow section 14 from the derivative's macros, fences and
units, with more places where the outline is deeper. The tile's 38 um band
takes two rows of five clusters, a quarter and three quarters up it, and
the 122 um pin column three clusters, at a sixth, a half and five sixths
of its height, since release 2.0's single band row and two column places
left cells 30.5 um from a cluster centre. The tile then has 25 clusters
and 500 spares (4.1% of its placed cells), and its furthest logic cell
stands 24.1 um from a centre. The top's spine grid takes six rows in the
265 um die, 43.8 um apart, and a flop pair joins a register only within
7 um of its place, so that no spare stands more than 7.2 um from its
cluster's centre. The top then has 17 clusters and 357 spares, with its
furthest cell 25.1 um from a centre (run slots5_floorplan).
