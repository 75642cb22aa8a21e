.. ============================================================================
.. integration.rst  Notes for placing the lookup block in the chip
.. ============================================================================

===============================
Mafikeng-TCAM Integration Notes
===============================

Mafikeng-TCAM is delivered as one hard block, tcam_top, with its four tiles
already placed inside it. These notes give what the chip team needs to
place it, feed it, clock it and test it. Ports, registers and ordering rules
are given in the Mafikeng-TCAM Interface Specification.

1. Views
========

The views of the block are built by make from the repository and are given
in the following table. Nothing under build/ is committed.

============= ============================================== ====================
View          File                                           Target
============= ============================================== ====================
Layout        build/tcam_top/5_final.gds                     make final-tcam_top
Netlist       build/tcam_top/5_final.v                       make final-tcam_top
Parasitics    build/tcam_top/5_final.spef                    make final-tcam_top
Constraints   constraints/tcam_top/{func,mbist,shift}.sdc
Tile layout   build/tcam_tile/5_final.gds                    make final-tcam_tile
Tile abstract build/tcam_tile/views/tcam_tile.lef            make views-tcam_tile
Tile timing   build/tcam_tile/views/tcam_tile_{ss,tt,ff}.lib make views-tcam_tile
============= ============================================== ====================

The memories are fakeram_256x128 of the kit, which has no layout for them,
so they are empty cells in the GDS and must be filled with the chip's
memory layouts. Their power and timing rest on a typical-only Liberty and
are estimates.

2. Placement and floorplan
==========================

The block is 521.10 x 225.99 um. The key, register port, clock, reset and
test pins are on the south edge at the spine, and the result pins on the
north edge west of the monitor keep-out. The chip's thermal and process
monitor takes the 25 x 25 um area at the north edge from 1 um to 26 um east
of the spine's centre line; the block places no cell there and routes no
signal on M1 to M7. The block routes its signals on M1 to M7. M8 and M9
carry its power grid and may be crossed by the chip's M8 and M9 straps.

3. Power
========

The block's M9 straps, 43.2 um apart for each rail, must be fed from the
chip's bumps. The static drop figures of the sign-off run take a 16 um
bump every 50 um along each M9 strap. A sparser feed will raise the drop,
of which 2.0% is allowed at the top and 1.0% in each tile.

4. Clocks and resets
====================

core_clk (1.0 GHz) and reg_clk (250 MHz) are asynchronous to each other and
enter at the south edge. The block's port budgets count from the mean clock
arrival at its port registers, so the chip's clock tree must deliver
core_clk to the pin with the latency that the chip's own timing assumes for
the key builder and the result's consumer.

Both resets are asynchronous, active low, and synchronized inside. At
power-up both must be low together, each for at least 8 cycles of its own
clock. A reset of one domain alone is allowed at any time, with the outcomes
that the interface specification gives.

5. Key builder
==============

The key builder must leave at least one cycle in every 32 with key_valid
low. The block writes its active memories only in those cycles, so a key
stream with no idle cycle stops rule writes, repairs and unfences until an
idle cycle comes.

6. Test
=======

In functional operation scan_en and test_mode must be held low. In shift
mode (scan_en and test_mode high) both clocks run at 5 ns and the 33 chains
of at most 400 flops shift from scan_in[k] to scan_out[k], with the chain
order of the interface specification. Each chain inverts at every flop that
has only an inverted output, so its inversion count is listed by the scan
check (make check-scan-tcam_top). In test_mode the reset synchronizers are
bypassed and the resets act directly.

The memory BIST is started by software through BIST_CONTROL and reports one
fail bit per macro in BIST_RESULT, as the interface specification gives. A
run takes 5,126 core_clk cycles.
