# Timing setup for one mode

# The mode's constraints carry the clocks, uncertainty, port budgets and derates.
read_sdc $sdc_file
source $rc_script
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}
