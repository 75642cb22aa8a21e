.. ============================================================================
.. interface.rst  Ports, registers and ordering rules of the lookup block
.. ============================================================================

=====================================
Mafikeng-TCAM Interface Specification
=====================================

Mafikeng-TCAM takes one 52-bit key per core_clk cycle on its south edge and
returns the lowest matching rule ID on its north edge exactly 11 cycles
later. Rules, select registers, fences and the memory BIST are controlled
through a request and acknowledge register port on reg_clk. This document
gives everything that can be seen at the ports and in the registers. The
sizes below are for SLOTS = 4, the value that the design is built with.

1. Ports
========

1.1 Top-level ports
-------------------

The ports of tcam_top are listed in the following table. Budgets count from
the mean arrival of the clock at the block's port registers.

============== ===== ====== ========= =============================================
Port           Dir   Width  Clock     Description
============== ===== ====== ========= =============================================
core_clk       in    1      .         Core clock, 1.0 GHz
reg_clk        in    1      .         Register port clock, 250 MHz, asynchronous
core_rst_n     in    1      .         Core reset, active low, asynchronous
reg_rst_n      in    1      .         Register port reset, active low, asynchronous
key_valid      in    1      core_clk  A lookup is present, input delay 400 ps
key_value      in    52     core_clk  Lookup key
key_tag        in    12     core_clk  Caller's tag, returned with the result
result_valid   out   1      core_clk  A result is present, output delay 450 ps
result_hit     out   1      core_clk  At least one rule matched
result_error   out   1      core_clk  The result may be wrong (parity error or BIST)
result_rule    out   15     core_clk  Lowest matching rule ID
result_tag     out   12     core_clk  Tag of the lookup
reg_req        in    1      reg_clk   Access request level, input delay 1.8 ns
reg_write      in    1      reg_clk   1 for a write, 0 for a read
reg_addr       in    16     reg_clk   Word address
reg_wdata      in    32     reg_clk   Write data
reg_ack        out   1      reg_clk   Access complete, one cycle, output delay 1.8 ns
reg_rdata      out   32     reg_clk   Read data, valid while reg_ack is high
scan_en        in    1      .         Scan shift enable
test_mode      in    1      .         Test mode: reset synchronizers bypassed
scan_in        in    33     .         Scan chain inputs, 2.0 ns in shift mode
scan_out       out   33     .         Scan chain outputs, 2.0 ns in shift mode
============== ===== ====== ========= =============================================

In functional operation scan_en and test_mode are held low. The scan chain
order is given in section 6.

1.2 Key and result
------------------

A lookup is accepted at every rising core_clk edge at which key_valid is high,
outside reset. There is no ready signal and no lookup is ever dropped. The
key builder leaves at least one cycle in every 32 with key_valid low, and the
block writes its active memories only in such cycles.

The result of a lookup sampled at edge n is presented so that the downstream
block samples it at edge n + 11 (latency 11 cycles). Results leave in the
order of their keys, with the same latency for every lookup whatever its
outcome. When result_valid is low, result_hit, result_error, result_rule and
result_tag are all 0. When result_hit is low, result_rule is 0.

The outcome of a lookup is defined as follows.

1. An entry matches when its valid bit is 1 and, for every key bit whose mask
   bit is 1, the key bit equals the value bit. An entry with a mask of all
   zeros and its valid bit set matches every key.
2. Each tile forms the bucket index from eight key bits chosen by the tile's
   select register (section 3.6), and reads the SLOTS entries of that bucket.
   An entry that fails parity never matches.
3. result_hit is 1 when any entry matches in any tile, and result_rule is the
   lowest rule ID among all matching entries.
4. result_error is 1 when any tile read an entry that failed parity, in a
   bucket that was not fenced. A fenced bucket is served from the spill table,
   whose entries passed parity when they were loaded, and gives no error.
5. A lookup that reaches the memories while the BIST runs returns
   result_error 1, result_hit 0 and result_rule 0.

1.3 Register port
-----------------

An access is started by raising reg_req with reg_write, reg_addr and
reg_wdata stable. They must stay stable until reg_ack. The block raises
reg_ack for exactly one reg_clk cycle when the access has completed, and
reg_rdata holds the read data in that cycle (0 after a write). reg_rdata is 0
in every other cycle. The requester lowers reg_req after reg_ack, for at least
one reg_clk cycle, before the next request. A request is taken only after
reg_req has been seen low since the last acknowledge, so a request held high
after its acknowledge is not carried out twice.

Access latency depends on the register. A register read or write takes
at most 10 reg_clk cycles, with the crossing into the core domain both ways.
Rule writes wait for an idle key cycle (up to 32 core cycles more).
READBACK_COMMAND, SELECT reads and fences can also wait for repairs in
progress, however the lookups run. Their longest waits beyond a plain access
are given in the following table, in core cycles and in reg_clk cycles of
4.0 ns.

================ =========== ====================== ========================
Access           Core cycles reg_clk, 1.0 ns core   reg_clk, 0.833 ns core
================ =========== ====================== ========================
READBACK_COMMAND 149         38                     32
SELECT read      51          13                     11
FENCE, set       101         26                     22
FENCE, unfence   119         30                     25
================ =========== ====================== ========================

Every address outside the map reads 0 and ignores writes, and is
acknowledged like any other. ERROR_COUNT exists from release 1.1. In release
1.0, address 0x0007 is outside the map.

2. Resets
=========

Both resets are active low and may be asserted at any time, alone or
together. At power-up both must be low together, each for at least its
minimum time. Each is asserted asynchronously and released through a
synchronizer in its own domain, followed by two more flops, so that the
logic of the domain enters and leaves reset on a clock edge. In test_mode the
synchronizers are bypassed and the reset inputs act directly.

In the following table, edge n is the n-th rising edge of the domain's clock
after the reset input changed.

=========== ============================= ====================== ======================= =========================
Reset       Minimum low time              Logic held in reset    Logic runs again        First transfer taken
=========== ============================= ====================== ======================= =========================
core_rst_n  8 core_clk cycles and at      from edge 5 after fall  from edge 7 after rise  key sampled at edge 7
            least 2 reg_clk cycles
reg_rst_n   8 reg_clk cycles              from edge 5 after fall  from edge 7 after rise  request sampled at edge 7
=========== ============================= ====================== ======================= =========================

The core reset's minimum is 8 core_clk cycles at 1.0 ns and 10 at 0.833 ns.

2.1 Core reset
--------------

While the core logic is held in reset, every key is ignored and
result_valid is 0. Lookups whose results leave before edge 5 complete
normally. The reset clears the pipeline, the tiles, the spill table, every
fence, the repair state, the staging registers and their staged flags, the
command registers and READBACK_0 to 3, which read 0, the status bits, the counters and the BIST results, and sets each select register
to its reset value. The memories keep their contents. The tiles leave reset
one edge after the spine, at the edge at which the first accepted key
reaches them, so that key finds every tile running.

A register access in progress is not acknowledged while the core is in
reset. An access that the core completed before it entered reset can still
be acknowledged, with its correct read data, in the first three reg_clk
cycles after, because its acknowledge was already crossing into reg_clk. The request stays pending on the reg_clk side, and once the core runs
again the access is carried out from the start against the reset state. A
rule command then finds its staging registers unwritten since the reset, and
is acknowledged without effect with status bit UNSTAGED set.

2.2 Register port reset
-----------------------

While the reg_clk logic is held in reset, reg_ack and reg_rdata are 0 and
reg_req is ignored. An access in progress is withdrawn: if the core had
started it, the core completes it but never acknowledges it, so it may or
may not take effect. After the reset, the first request is forwarded only
when the core has finished any withdrawn access, and is acknowledged with
its own result. The core state (rules, fences, spill table, registers) is
untouched by reg_rst_n.

3. Registers
============

3.1 Register map
----------------

The register map is given in the following table. Addresses are word
addresses. RO registers ignore writes. W1C bits are cleared by writing 1.

======= =================== ====== ==================================================
Address Name                Access Contents
======= =================== ====== ==================================================
0x0000  CONFIG              RO     [3:0] SLOTS, [7:4] tiles (4), [15:8] spill entries (8)
0x0001  STATUS              RO/W1C Section 3.2
0x0002  REPAIR_COUNT        RW     [15:0] repairs that fenced a bucket, [31:16] loads
                                   that found a shadow parity error; saturating; any
                                   write clears both
0x0003  SHADOW_ERROR        RW     [23:20] SLOTS (from release 1.3.1), [16] valid,
                                   [9:8] tile, [7:0] bucket of the last load that found
                                   a shadow parity error; any write clears. Section 3.8
0x0004  BIST_CONTROL        RW     Write [0] = 1 starts the BIST. Read: [0] running
0x0005  BIST_RESULT         RO     Fail bit per macro of the last run, section 3.5
0x0006  BIST_CYCLES         RO     [15:0] core_clk cycles of the last run
0x0007  ERROR_COUNT         RW     [15:0] flagged results from a parity error,
                                   [31:16] flagged results during the BIST;
                                   saturating; any write clears both. Section 3.7
0x0010  ENTRY_0             RW     Staged entry bits [31:0]
0x0011  ENTRY_1             RW     Staged entry bits [63:32]
0x0012  ENTRY_2             RW     Staged entry bits [95:64]
0x0013  ENTRY_3             RW     Staged entry bits [119:96] in [23:0]
0x0014  RULE_COMMAND        RW     Write: store the staged entry, section 3.3. Read:
                                   last command written
0x0015  READBACK_COMMAND    RW     Write: read one shadow entry into READBACK_0 to 3.
                                   Read: last command written
0x0018  READBACK_0          RO     Shadow word bits [31:0]
0x0019  READBACK_1          RO     Shadow word bits [63:32]
0x001a  READBACK_2          RO     Shadow word bits [95:64]
0x001b  READBACK_3          RO     Shadow word bits [127:96], parity in [31:24]
0x0020  FENCE               RW     Write: fence or unfence a bucket, section 3.4.
                                   Read: [31] held, [13:12] tile and [7:0] bucket of
                                   the last fence set, kept after its unfence, 0
                                   after core reset
0x0030  SELECT_LOW(0)       RW     Tile 0 select fields 0 to 4, section 3.6
0x0031  SELECT_HIGH(0)      RW     Tile 0 select fields 5 to 7
0x0032  SELECT_LOW(1)       RW     Tile 1
0x0033  SELECT_HIGH(1)      RW     Tile 1
0x0034  SELECT_LOW(2)       RW     Tile 2
0x0035  SELECT_HIGH(2)      RW     Tile 2
0x0036  SELECT_LOW(3)       RW     Tile 3
0x0037  SELECT_HIGH(3)      RW     Tile 3
======= =================== ====== ==================================================

The command registers RULE_COMMAND, READBACK_COMMAND and FENCE share one
layout, given in the following table.

======== =========== ==================================================
Bits     Field       Meaning
======== =========== ==================================================
[7:0]    bucket      Bucket index
[10:8]   slot        Entry slot (RULE_COMMAND and READBACK_COMMAND)
[13:12]  tile        0 u_tile_sw, 1 u_tile_nw, 2 u_tile_se, 3 u_tile_ne
[16]     fence       FENCE only: 1 fences the bucket, 0 unfences it
======== =========== ==================================================

All other bits read 0 on the RW registers that have no field there.

3.2 STATUS
----------

The STATUS bits are given in the following table. Sticky bits are set by the
event and cleared by writing 1 or by core reset.

===== ================= ====== ===========================================================
Bit   Name              Access Set when
===== ================= ====== ===========================================================
0     BIST_RUNNING      RO     the BIST is running
1     BIST_DONE         RO     a BIST run has ended; cleared when the next run starts
2     BIST_FAIL         RO     some macro failed in the last run
3     REPAIR_ACTIVE     RO     a repair is loading, fenced or copying
4     FENCE_HELD        RO     software holds a fence
8     SHADOW_PARITY     W1C    a load found a shadow entry with a parity error
9     FENCE_FAILED      W1C    a software fence could not be set (shadow parity error)
10    FENCE_REJECTED    W1C    a fence while one is held, an unfence of a bucket that is
                               not held, or either during the BIST
11    COMMAND_REJECTED  W1C    a rule or readback command during the BIST, or with
                               slot at or above SLOTS
12    UNSTAGED          W1C    a rule command with an entry register unwritten since
                               core reset
===== ================= ====== ===========================================================

Other bits read 0.

3.3 Rule writes and readback
----------------------------

An entry is 120 bits: value in [51:0], mask in [103:52], rule ID in
[118:104] and valid in [119]. Software writes ENTRY_0 to ENTRY_3 and then
RULE_COMMAND with tile, slot and bucket. The block adds eight even-parity
bits, one for each 15-bit group of the entry (parity bit g covers entry bits
15g to 15g + 14), and stores the 128-bit word in the shadow copy at once and
in the active copy in the next idle key cycle. RULE_COMMAND is acknowledged
after both writes.

Each staging register has a staged flag, set by a write to it and cleared
only by core reset. A rule command with any flag clear is acknowledged
without effect and sets UNSTAGED. The staging registers keep their contents
after a command, so several slots can be written with one entry.

A rule write waits before it starts in two cases. If a repair is loading
the bucket, the write waits until the load has ended, whether it fenced the
bucket or not. If the bucket carries a repair fence, the write waits until
the repair has copied the shadow to the active copy and cleared its fence
bit. A write to a bucket that software has fenced goes ahead at once and
updates both copies, and lookups keep using the spill table until the
unfence.

A rule write to the bucket recorded in SHADOW_ERROR clears SHADOW_ERROR
(section 3.8).

READBACK_COMMAND reads the 128-bit shadow word of one slot into READBACK_0
to READBACK_3 and is acknowledged when they hold it.

3.4 Fences
----------

Software can fence one bucket at a time to make a multi-entry update appear
atomic. A write of FENCE with bit 16 set requests a fence. The block loads
the bucket's SLOTS shadow entries into a free spill slot, checks their parity
and only then sets the bucket's software fence bit, and acknowledges. From
the acknowledge on, lookups into the bucket are served from the spill slot,
and rule writes to the bucket update both copies without being seen. A write
of FENCE with bit 16 clear for the held bucket copies the shadow to the
active copy in the next idle key cycle, clears the software bit and
acknowledges, so all the updates become visible at once.

The outcomes where requests meet are given in the following table.

=============================================== =================================================
Case                                            Outcome
=============================================== =================================================
Fence while software holds a fence              Acknowledged at once, no effect, FENCE_REJECTED
Unfence of a bucket that is not held            Acknowledged at once, no effect, FENCE_REJECTED
Fence or unfence while the BIST runs or waits   Acknowledged at once, no effect, FENCE_REJECTED
Fence with both spill slots in use by repairs   Waits until a slot is free
Fence of a bucket with a repair fence           Software bit set on the same slot, no new load
Fence of a bucket being loaded by a repair      Waits for the load, then as the row above
Fence whose load finds a shadow parity error    Acknowledged, no fence, FENCE_FAILED and
                                                SHADOW_PARITY set, SHADOW_ERROR recorded.
                                                Repairs then skip the bucket as after their
                                                own failed load (section 4), and a later
                                                fence loads it again
Unfence of a bucket that also has a repair bit  Software bit cleared, the bucket stays fenced
                                                until the repair copies it
=============================================== =================================================

3.5 BIST
--------

A write of BIST_CONTROL with bit 0 set starts a run of March C- with two data
backgrounds on all 32 macros at once. The start waits until any repair in
progress has finished (new repairs are held off meanwhile), and the write is
acknowledged when the run has started. A run takes 5,126 core_clk cycles,
which BIST_CYCLES reports. A start while a run is in progress is
acknowledged without effect.

While the BIST runs, every lookup is marked when it reaches the memories and
returns result_error with no hit (section 1.2), rule and readback commands
are acknowledged without effect and set COMMAND_REJECTED, and fence commands
set FENCE_REJECTED. Select registers can be read and written. When the run
ends, BIST_DONE is set, BIST_RESULT holds one fail bit per macro, every fence,
spill slot and repair is cleared, and every macro holds all-zero words, which
are empty entries with correct parity. Lookups then miss without error until
rules are written.

Lookups sampled after the acknowledge of the start are marked, and lookups
sampled after a STATUS read that shows BIST_DONE are not. Lookups between
may be either.

The fail bit of tile t, copy c (0 active, 1 shadow) and slot s is BIST_RESULT
bit t x 2 x SLOTS + c x SLOTS + s.

3.6 Select registers
--------------------

Each tile has eight 6-bit select fields. Field i names the key bit that
becomes bit i of the bucket index. SELECT_LOW(t) holds fields 0 to 4 in bits
[5:0], [11:6], [17:12], [23:18] and [29:24], and SELECT_HIGH(t) holds fields 5
to 7 in bits [5:0], [11:6] and [17:12]. A field above 51 selects a constant 0.
After core reset, field i holds i, so the bucket index is key bits [7:0].

A select write takes effect for lookups sampled after its acknowledge.
Lookups sampled between the request and the acknowledge may use either
value. Software changes a select register only while the tile holds no rules
that it needs, since the entries are not moved.

3.7 ERROR_COUNT
---------------

ERROR_COUNT counts the results that leave the block with result_error 1, by
cause. It exists from release 1.1. Its fields are given in the following
table.

======== ============== ============================================================
Bits     Field          Counts a result with result_error 1 whose lookup
======== ============== ============================================================
[15:0]   PARITY_ERRORS  was not marked by the BIST (a tile read an entry that failed
                        parity in a bucket that was not fenced)
[31:16]  BIST_ERRORS    was marked by the BIST, whatever the parity of the entries
                        read
======== ============== ============================================================

A result counts at the core_clk edge at which the block's output registers
take it (edge n + 10 for a lookup sampled at edge n, one edge before the
downstream block samples it), so every flagged result counts in exactly one
field, and a result
with result_error 0 counts in neither. A lookup that is marked by the BIST
and also reads an entry that fails parity counts in BIST_ERRORS only,
because the BIST owns the memories and their contents then mean nothing.
Each field stops at 0xFFFF and holds there until it is cleared.

A write of any value clears both fields at one core_clk edge between the
request and the acknowledge. A result counted at that same edge is counted
after the clear, so its field reads 1 and the other field 0. Results counted
before that edge are cleared, and results counted after it stay counted, so
every result counted after the write's acknowledge is in the fields. A read
returns both fields as they stood at one core_clk edge between the request
and the acknowledge. The clearing edge cannot be seen at the ports, so a
testbench at the ports checks the fields against the window from the
request to the acknowledge.

Core reset clears both fields. While the core logic is held in reset,
result_valid is 0 and nothing is counted. reg_rst_n leaves both fields
unchanged.

3.8 SHADOW_ERROR
----------------

SHADOW_ERROR records the last load that found a shadow entry with a parity
error. A load copies the shadow words of every slot of one bucket into a
spill slot, for a repair or for a software fence (section 3.4), and checks
the parity of each word. The fields are given in the following table.

======== ====== ================================================================
Bits     Field  Meaning
======== ====== ================================================================
[7:0]    bucket Bucket of the load
[9:8]    tile   Tile of the load, coded as in the command registers
[16]     valid  1 while the register holds a record
[23:20]  SLOTS  Bit 20 + s is 1 when the shadow word of slot s failed parity in
                the load
======== ====== ================================================================

The SLOTS field exists from release 1.3.1. In earlier releases, bits [23:20]
read 0.

Each load that finds a parity error writes the whole record, so a later one
replaces tile, bucket and SLOTS together and keeps no bit of the earlier
record. The reset value is 0. The record is cleared to 0 by a write of
SHADOW_ERROR with any value, by a rule write to the recorded tile and bucket
in any slot, and by core reset. SLOTS reads 0 whenever valid reads 0. A rule
command that is acknowledged without effect (UNSTAGED or COMMAND_REJECTED)
leaves the record, and neither the BIST nor reg_rst_n changes it.

A write of SHADOW_ERROR or a rule write clears the record at one core_clk
edge between its request and its acknowledge, and a read returns the
register as it stood at one core_clk edge in that window. The outcomes
where a load that finds a parity error ends at the same edge as another
event are given in the following table.

=================================== ==================================================
Event at the same edge              SHADOW_ERROR after the edge
=================================== ==================================================
Write of SHADOW_ERROR               The load's record: valid 1 with the load's tile,
                                    bucket and SLOTS
Rule write to the recorded bucket   The load's record
Core reset                          0, because the reset wins
=================================== ==================================================

4. Ordering rules
=================

The outcomes where requests can meet on one resource are given in the
following table. Where an order is free, every outcome listed is correct.

=================================================== ===================================================
Case                                                Outcome
=================================================== ===================================================
Rule write and lookups into the same bucket         Lookups sampled after reg_ack see the new entry.
                                                    Lookups sampled between request and reg_ack see
                                                    the old or the new entry, and once one has seen
                                                    the new entry every later one does.
Rule write to a bucket under software fence         Both copies written, lookups still served from
                                                    the spill slot until the unfence
Rule write to a loading or repair-fenced bucket     The write waits for the load or the repair's
                                                    copy (section 3.3)
Parity error and repair on one bucket               Lookups that read the bad entry before the fence
                                                    carry result_error. From the fence on, lookups
                                                    are served from the spill slot with no error.
                                                    After the repair's copy, from the active copy.
Parity error in a bucket with a shadow error        The load fails, the bucket stays unfenced, and
                                                    lookups carry result_error until software
                                                    rewrites the bad entry. The bucket is not loaded
                                                    again until every slot whose shadow word failed
                                                    has been rewritten, SHADOW_ERROR is written or
                                                    the BIST has run.
Repair and software fence on one bucket             Each owner clears only its own fence bit
Flagged result at an ERROR_COUNT write's edge       The result is counted after the clear: its
                                                    field reads 1, the other 0 (section 3.7)
Flagged result, its ERROR_COUNT field 0xFFFF        The field stays 0xFFFF
Failing load and a clear of SHADOW_ERROR            Section 3.8
BIST start with traffic or a repair in progress     Section 3.5
Core reset during an access                         Section 2.1
Register port reset during an access                Section 2.2
=================================================== ===================================================

A parity error reported by a lookup starts a repair within a few cycles
when a spill slot is free. From the first report of an error to a fenced
bucket with a loaded spill slot takes at most 100 core_clk cycles, also when
software holds the other spill slot, a second repair is waiting for the first
and a rule write is in progress. At the ports, lookups into the bucket carry
result_error for at most 100 cycles, from the key edge of the first flagged
lookup to the key edge of the first lookup served from the spill slot.

5. Memory model for verification
================================

Every memory is fakeram_256x128 behind the wrapper tcam_sram. Its contents
after power-up are undefined, so every bucket may fail parity until it is
written or the BIST has run.

6. Scan
=======

scan_in[k] and scan_out[k] are the ends of chain k. Chains 0 to 23 belong to
the tiles, six each, in the order u_tile_sw, u_tile_nw, u_tile_se, u_tile_ne.
Chains 24 to 31 hold the spine's core_clk flops and chain 32 its reg_clk
flops. Each chain has at most 400 flops, and the reset synchronizer stages
are not on any chain. In shift mode (scan_en and test_mode high) data moves
one flop per clock. The chain contents and lengths are listed with the
hand-off views.

7. Five-slot derivative
=======================

Release 3.0 is built with SLOTS = 5: 5,120 rules in 40 macros, ten in each
tile, and a spill table of 10 entries, which holds two buckets as before.
Its core clock is 1.2 GHz (0.833 ns), so the key builder's one idle cycle
in 32 gives 1.1625 G lookups/s. Everything in the sections above holds for
it with SLOTS = 5 and that clock, apart from the changes given in the
following table.

=================== ==================================================================
Item                Release 3.0
=================== ==================================================================
CONFIG              [3:0] reads 5, [15:8] reads 10
BIST_RESULT         fail bits 0 to 31 of the 40 macros
BIST_RESULT_HIGH    new register at 0x0008, RO: fail bits 32 to 39 in [7:0], other
                    bits read 0
SHADOW_ERROR        failing slots in [24:20], bit 20 + s for slot s
RULE_COMMAND,       slot field [10:8] takes 0 to 4; a slot of 5 or more is rejected
READBACK_COMMAND    with COMMAND_REJECTED
Rule ID             15 bits as before, covering rule IDs of 5,120 rules and more
=================== ==================================================================

The fail bit of tile t, copy c and slot s stands at bit t x 10 + c x 5 + s of
the 40-bit fail vector, BIST_RESULT holding its bits 0 to 31 and
BIST_RESULT_HIGH its bits 32 to 39. A BIST run on 40 macros takes as many
cycles as on 32, since the tiles' macros are tested together.

From the first report of a parity error to a fenced bucket with a loaded
spill slot takes at most 100 core_clk cycles in every case of the
Mafikeng-TCAM Design Specification, section 17.5, a software fence or
unfence arriving just ahead of the reports included, as long as at most
four buckets have bad shadow words. At the ports, lookups into the bucket
carry result_error for at most 100 cycles, from the key edge of the first
flagged lookup to the key edge of the first lookup served from the spill
slot. A report that is waiting when a BIST run starts is dropped, since the
run rewrites every bucket. A repair load goes ahead of a waiting fence,
unfence, rule write or select write, but only one new load goes ahead of
each, so these can wait longer than section 1.3 states, though never
without bound. A rule write to a bucket that a repair is loading waits for
the load, the repair's copy and its own idle cycle, up to 16 + 33 + 32 = 81
core cycles. The other longest waits beyond a plain access are given in the
following table.

================ =========== ========================
Access           Core cycles reg_clk cycles of 4.0 ns
================ =========== ========================
READBACK_COMMAND 141         30
SELECT read      39          9
FENCE, set       150         32
FENCE, unfence   182         38
================ =========== ========================

The ports and their timing are those of section 1, with the scan chain
count of section 6.
