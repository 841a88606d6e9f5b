# Constraints that source a file by a variable, which the layout checks cannot follow
set mode func
source constraints/alvine_exp.$mode.sdc
