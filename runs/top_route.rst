.. ============================================================================
.. top_route.rst  First clock tree and routing of the top
.. ============================================================================

=========
Top route
=========

The top was taken from its placement to GDS on 2026-12-24 with
``make final-tcam_top THREADS=8``, about 80 s in all and 2.2 GB at most,
after the register port's reset change (the whole flow of both levels was
rebuilt, and the tile came out identical). It decides the top's clock
structure and the pitch of its M8 straps.

1. Clock tree
=============

The core_clk tree runs from the south-edge pin up the spine to the spine's
flops and the four tile clock pins, with buffers every 80 um and a 50 ps
slew aim, and counts each tile's insertion delay from its timing view. The
reg_clk tree serves only the 92 register port flops within 26 um of the
south edge.

The first tree kept the double-spacing rule on the four nets into the tiles.
The wires into the mirrored west tiles could then not pass between the
signals to the neighbouring pins, went about 80 um round, and reached the
pins at 58 ps against 20 ps in the east. Without the rule on those four
nets, the tile clock pins see 158 to 167 ps at SS. With each tile's
insertion delay added, the tile registers and the spine registers span 374
to 447 ps at SS.

2. Results
==========

The figures after each stage are given in the following table (func and
mbist are equal, TNS is 0 everywhere).

================ =========== ============ =========== ===========
Stage            Setup at SS Setup, shift Hold at SS  Hold at FF
================ =========== ============ =========== ===========
placement        +147.4 ps   +763.6 ps    -6.7 ps     \-
clock tree       +126.9 ps   +763.8 ps    +20.9 ps    +10.1 ps
global route     +116.3 ps   +766.2 ps    +38.9 ps    +10.9 ps
final, extracted +123.7 ps   +766.5 ps    +45.8 ps    +18.4 ps
================ =========== ============ =========== ===========

Global routing ends with no overflow (the fullest gcell at 73%), and the
detailed route with no violation. No cell or wire lies in the monitor's
keep-out. The top holds 13,996 cells with 1,982.9 um2 of cell area, of
which 2,740 are hold buffers, most of them on the spine's scan links.

3. Power grid
=============

With M8 straps 21.6 um apart and one M9 strap over the spine, the spine's
dense south half drew its current sideways through 20 um of M8, and the
flow's own drop analysis read 2.4% on VDD. With the M8 pitch halved to
10.8 um it reads 1.67% on VDD and 1.74% on VSS at SS, with the tiles at
their BIST power and feed points every 50 um along each M9 strap. These
figures are the flow's estimate; the sign-off command's figure is in its
own run.

DRC and LVS of the top and flat timing across both levels were not run in
this run.
