# the gate module of revision A1 as mapped on the spare masters, with each cell taken as its Liberty
# function, written as plain Verilog for the proof of rule 8 with the mapped gates (tests/formal/a1_gates.sby)
# yosys -c tests/formal/a1_gates_flat.tcl, with GATES (the mapped module), OUT and LIBS (Liberty files) set
yosys -import
foreach library $::env(LIBS) {
  read_liberty -ignore_miss_func $library
}
read_verilog $::env(GATES)
hierarchy -top reserve_registered
flatten
select -assert-none t:*_ASAP7_*
write_verilog -noattr $::env(OUT)
