# Reads one mode's constraints on a database and fails unless they are clean
source flow/setup.tcl

load_design $::env(DATABASE)
read_constraints constraints/$::env(MODE).sdc
check_constraints constraints/$::env(MODE).sdc
