set constraint_mode high
set constraint_grade 1350
set constraint_dir [file dirname [info script]]

source $constraint_dir/clocks.sdc
source $constraint_dir/modes.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/crossings.sdc
