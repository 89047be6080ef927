# The case's constraints with the macros' check derates taken back to 1.0, as the grade set-up had them before
# it derated the checks: the check of the macros' setup and hold times must fail on it.
source tests/cases/macro_check_case.sdc
set_timing_derate -early -cell_check 1.0 [get_lib_cells fakeram7_64x256/*]
set_timing_derate -late -cell_check 1.0 [get_lib_cells fakeram7_64x256/*]
