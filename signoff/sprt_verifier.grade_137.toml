# ------------------------------------------------------------------
# sprt_verifier.grade_137.toml
# Modes of the 137 MHz speed grade
# ------------------------------------------------------------------

# The constraints read the grade from GRADE (specification, section 20).

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GRADE = "137" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "137" }
