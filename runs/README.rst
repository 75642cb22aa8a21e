.. ============================================================================
.. README.rst  Table of the runs of the lookup block
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Slacks
before placement are the synthesis estimate at SS, and slacks after
placement are at SS in the func mode with ideal clocks, and later ones are
the worst over the modes, setup at SS and hold at FF, with extracted
parasitics. Hold, overflow and DRC need a layout, so a dash stands where
the run had none; overflow is that of global routing, DRC the detailed
router's and the sign-off deck's count.
Areas are those of the cells and macros that the level itself holds, so the
top's area leaves out the four tiles.

The runs are listed in the following table.

================= ===================== ========== ========= ========= ==== ======== ======== === ==========
Run               Level                 Date       Stage     WNS       TNS  Hold     Overflow DRC Area (um2)
================= ===================== ========== ========= ========= ==== ======== ======== === ==========
trial_synthesis   tcam_tile             2026-12-23 synthesis +4 ps     0 ps \-       \-       \-  12,168
trial_synthesis   tcam_top              2026-12-23 synthesis +4 ps     0 ps \-       \-       \-  1,472
trial_place       tcam_tile             2026-12-23 placement +31.9 ps  0 ps -8.0 ps  \-       \-  12,758
trial_place       tcam_top              2026-12-23 placement +126.4 ps 0 ps -6.6 ps  \-       \-  1,824
tile_route        tcam_tile             2026-12-23 GDS       +38.6 ps  0 ps +12.0 ps 2 edges  0   12,906
tile_signoff      tcam_tile             2026-12-24 sign-off  +44.7 ps  0 ps +10.8 ps \-       0   12,906
top_route         tcam_top              2026-12-24 GDS       +132.4 ps 0 ps +17.9 ps 0        0   2,054
top_signoff       tcam_top              2026-12-24 sign-off  +149.0 ps 0 ps +16.5 ps \-       0   1,998
top_closure       tcam_top              2026-12-24 sign-off  +204.2 ps 0 ps +13.7 ps \-       0   1,996
release_1.0       tcam_tile             2026-12-24 sign-off  +44.7 ps  0 ps +10.8 ps \-       0   12,906
release_1.0       tcam_top              2026-12-24 sign-off  +204.2 ps 0 ps +13.7 ps \-       0   1,996
eco_error_count   tcam_top_error_count  2026-12-24 sign-off  +110.8 ps 0 ps +13.8 ps \-       0   2,030
release_1.1       tcam_tile             2026-12-24 sign-off  +44.7 ps  0 ps +10.8 ps \-       0   12,906
release_1.1       tcam_top              2026-12-24 sign-off  +204.2 ps 0 ps +13.7 ps \-       0   1,996
release_1.1       tcam_top_error_count  2026-12-24 sign-off  +110.8 ps 0 ps +13.8 ps \-       0   2,030
grade_closure     tcam_tile_1200        2026-12-24 sign-off  +43.6 ps  0 ps +16.1 ps \-       0   12,893
grade_closure     tcam_top_1200         2026-12-24 sign-off  +67.3 ps  0 ps +18.7 ps \-       0   2,040
release_1.2       tcam_tile_1200        2026-12-24 sign-off  +43.6 ps  0 ps +16.1 ps \-       0   12,893
release_1.2       tcam_top_1200         2026-12-24 sign-off  +67.3 ps  0 ps +18.7 ps \-       0   2,040
spare_cells       tcam_tile_spares      2026-12-24 sign-off  +27.9 ps  0 ps +16.8 ps \-       0   12,853
spare_cells       tcam_top_spares       2026-12-24 sign-off  +77.0 ps  0 ps +18.6 ps \-       0   2,080
shadow_slots      tcam_top_shadow_slots 2026-12-24 sign-off  +74.7 ps  0 ps +18.6 ps \-       0   2,080
release_1.3       tcam_tile_spares      2026-12-25 sign-off  +27.9 ps  0 ps +16.8 ps \-       0   12,853
release_1.3       tcam_top_spares       2026-12-25 sign-off  +77.0 ps  0 ps +18.6 ps \-       0   2,080
release_1.3       tcam_top_shadow_slots 2026-12-25 sign-off  +74.7 ps  0 ps +18.6 ps \-       0   2,080
compact_floorplan tcam_tile_compact     2026-12-25 GDS       +26.3 ps  0 ps +16.9 ps 1 edge   0   12,860
compact_floorplan tcam_top_compact      2026-12-25 GDS       +32.4 ps  0 ps +18.8 ps 0        0   2,063
compact_closure   tcam_tile_compact     2026-12-25 sign-off  +29.7 ps  0 ps +15.9 ps \-       0   12,860
compact_closure   tcam_top_compact      2026-12-25 sign-off  +40.1 ps  0 ps +18.2 ps \-       0   2,063
release_2.0       tcam_tile_compact     2026-12-25 sign-off  +29.7 ps  0 ps +15.9 ps \-       0   12,860
release_2.0       tcam_top_compact      2026-12-25 sign-off  +40.1 ps  0 ps +18.2 ps \-       0   2,063
memory_enables    six tops              2026-12-25 mutants   \-        \-   \-       \-       \-  \-
bump_feed         five tops, 1.0-1.3.1  2026-12-25 drop      \-        \-   \-       \-       \-  \-
release_2.0.1     tcam_tile             2026-12-25 sign-off  +44.7 ps  0 ps +10.8 ps \-       0   12,906
release_2.0.1     tcam_top              2026-12-25 sign-off  +204.2 ps 0 ps +13.7 ps \-       0   1,996
release_2.0.1     tcam_top_error_count  2026-12-25 sign-off  +110.7 ps 0 ps +13.8 ps \-       0   2,030
release_2.0.1     tcam_tile_1200        2026-12-25 sign-off  +43.6 ps  0 ps +16.1 ps \-       0   12,893
release_2.0.1     tcam_top_1200         2026-12-25 sign-off  +67.3 ps  0 ps +18.7 ps \-       0   2,040
release_2.0.1     tcam_tile_spares      2026-12-25 sign-off  +27.9 ps  0 ps +16.8 ps \-       0   12,853
release_2.0.1     tcam_top_spares       2026-12-25 sign-off  +77.0 ps  0 ps +18.6 ps \-       0   2,080
release_2.0.1     tcam_top_shadow_slots 2026-12-25 sign-off  +74.7 ps  0 ps +18.6 ps \-       0   2,080
release_2.0.1     tcam_tile_compact     2026-12-25 sign-off  +29.7 ps  0 ps +15.9 ps \-       0   12,860
release_2.0.1     tcam_top_compact      2026-12-25 sign-off  +40.1 ps  0 ps +18.2 ps \-       0   2,063
slots5_repair     six tops and slots5   2026-12-25 bench     \-        \-   \-       \-       \-  \-
slots5_floorplan  tcam_tile_slots5      2026-12-25 GDS       +29.4 ps  0 ps +17.8 ps 0        0   16,002
slots5_floorplan  tcam_top_slots5       2026-12-25 GDS       +89.9 ps  0 ps +18.3 ps 0        0   2,380
slots5_clock      tcam_tile_slots5      2026-12-25 tree      \-        \-   \-       \-       \-  \-
slots5_closure    tcam_tile_slots5      2026-12-25 sign-off  +41.4 ps  0 ps +17.2 ps \-       0   16,002
slots5_closure    tcam_top_slots5       2026-12-25 sign-off  +104.4 ps 0 ps +17.6 ps \-       0   2,380
release_3.0       tcam_tile_slots5      2026-12-26 sign-off  +41.4 ps  0 ps +17.2 ps \-       0   16,002
release_3.0       tcam_top_slots5       2026-12-26 sign-off  +104.4 ps 0 ps +17.6 ps \-       0   2,380
release_3.0.1     tcam_tile             2026-12-26 sign-off  +44.7 ps  0 ps +10.8 ps \-       0   12,906
release_3.0.1     tcam_top              2026-12-26 sign-off  +108.0 ps 0 ps +17.4 ps \-       0   1,992
release_3.0.1     tcam_top_error_count  2026-12-26 sign-off  +93.6 ps  0 ps +15.6 ps \-       0   2,025
release_3.0.1     tcam_tile_1200        2026-12-26 sign-off  +43.6 ps  0 ps +16.1 ps \-       0   12,893
release_3.0.1     tcam_top_1200         2026-12-26 sign-off  +95.2 ps  0 ps +17.8 ps \-       0   2,041
release_3.0.1     tcam_tile_spares      2026-12-26 sign-off  +27.9 ps  0 ps +16.8 ps \-       0   12,853
release_3.0.1     tcam_top_spares       2026-12-26 sign-off  +87.9 ps  0 ps +18.8 ps \-       0   2,093
release_3.0.1     tcam_top_shadow_slots 2026-12-26 sign-off  +81.8 ps  0 ps +18.8 ps \-       0   2,093
release_3.0.1     tcam_tile_compact     2026-12-26 sign-off  +29.7 ps  0 ps +15.9 ps \-       0   12,860
release_3.0.1     tcam_top_compact      2026-12-26 sign-off  +44.2 ps  0 ps +17.6 ps \-       0   2,097
release_3.0.1     tcam_tile_slots5      2026-12-26 sign-off  +41.4 ps  0 ps +17.2 ps \-       0   16,002
release_3.0.1     tcam_top_slots5       2026-12-26 sign-off  +40.7 ps  0 ps +18.1 ps \-       0   2,371
release_3.0.2     tcam_tile             2026-12-27 sign-off  +44.7 ps  0 ps +10.8 ps \-       0   12,906
release_3.0.2     tcam_top              2026-12-27 sign-off  +71.5 ps  0 ps +16.1 ps \-       0   2,020
release_3.0.2     tcam_top_error_count  2026-12-27 sign-off  +51.5 ps  0 ps +14.8 ps \-       0   2,056
release_3.0.2     tcam_tile_1200        2026-12-27 sign-off  +43.6 ps  0 ps +16.1 ps \-       0   12,893
release_3.0.2     tcam_top_1200         2026-12-27 sign-off  +69.0 ps  0 ps +17.9 ps \-       0   2,055
release_3.0.2     tcam_tile_spares      2026-12-27 sign-off  +27.9 ps  0 ps +16.8 ps \-       0   12,853
release_3.0.2     tcam_top_spares       2026-12-27 sign-off  +51.5 ps  0 ps +18.2 ps \-       0   2,125
release_3.0.2     tcam_top_shadow_slots 2026-12-27 sign-off  +51.4 ps  0 ps +18.2 ps \-       0   2,125
release_3.0.2     tcam_tile_compact     2026-12-27 sign-off  +29.7 ps  0 ps +15.9 ps \-       0   12,860
release_3.0.2     tcam_top_compact      2026-12-27 sign-off  +71.8 ps  0 ps +18.4 ps \-       0   2,135
release_3.0.2     tcam_tile_slots5      2026-12-27 sign-off  +41.4 ps  0 ps +17.2 ps \-       0   16,002
release_3.0.2     tcam_top_slots5       2026-12-27 sign-off  +54.3 ps  0 ps +17.3 ps \-       0   2,393
================= ===================== ========== ========= ========= ==== ======== ======== === ==========
