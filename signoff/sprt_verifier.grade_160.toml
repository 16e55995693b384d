# ------------------------------------------------------------------
# sprt_verifier.grade_160.toml
# Modes of the 160 MHz speed grade
# ------------------------------------------------------------------

# The constraints read the grade from GRADE (specification, section 20).

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GRADE = "160" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "160" }
