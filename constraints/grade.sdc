# ============================================================================
# grade.sdc  The speed grade's core period and tile port budgets
# ============================================================================

# The grade is the core clock frequency in MHz, 1000 unless the build or the
# sign-off run gives TCAM_GRADE; each grade's figures stand in one file of
# constraints/grades (Mafikeng-TCAM Design Specification, sections 11 and 13)
set grade [expr {[info exists ::env(TCAM_GRADE)] ? $::env(TCAM_GRADE) : 1000}]
source $project_root/constraints/grades/$grade.sdc

# A derivative whose outline splits the tile's port paths afresh reads its
# own budgets over the grade's: release 3.0 (TCAM_OUTLINE=slots5)
set outline [expr {[info exists ::env(TCAM_OUTLINE)] ? $::env(TCAM_OUTLINE) : ""}]
if {$outline eq "slots5"} {
  source $project_root/constraints/outlines/$outline.sdc
}
