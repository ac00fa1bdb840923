yosys -import

set sc_lib $::env(SC_LIB)
set netlist $::env(NETLIST)
set dont_use {}
foreach cell {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*} {
  lappend dont_use -dont_use $cell
}

# kit cells as black boxes
read_liberty -lib $sc_lib

read_verilog -defer $::env(CONTROLLER)
foreach file {rtl/ctu_sync.v rtl/ctu_clock_gate.v rtl/ctu_clock_mux.v} {
  read_verilog -defer $file
}
hierarchy -check -top ctu_clock_ctrl

# same mapping steps as the block synthesis, on the controller alone
scratchpad -set flatten.separator /
yosys proc
synth -top ctu_clock_ctrl -flatten
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
dfflibmap -liberty $sc_lib {*}$dont_use
opt
setundef -zero
abc -D 13333 -liberty $sc_lib {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
check -assert -mapped

tee -o [file rootname $netlist].stat stat -liberty $sc_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
