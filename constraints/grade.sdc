# ============================================================================
# grade.sdc  The speed grade's core period and tile port budgets
# ============================================================================

# The grade is the core clock frequency in MHz, 1000 unless the build or the
# sign-off run gives TCAM_GRADE; each grade's figures stand in one file of
# constraints/grades (Mafikeng-TCAM Design Specification, sections 11 and 13)
set grade [expr {[info exists ::env(TCAM_GRADE)] ? $::env(TCAM_GRADE) : 1000}]
source $project_root/constraints/grades/$grade.sdc
