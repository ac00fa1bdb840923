yosys -import

set results $::env(RESULTS)
set sc_lib $::env(SC_LIB)
set sram_lib $::env(SRAM_LIB)
set dont_use {}
foreach cell {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*} {
  lappend dont_use -dont_use $cell
}

# kit cells and the ring macro as black boxes
read_liberty -lib $sc_lib
read_liberty -lib $sram_lib

foreach file $::env(RTL_FILES) {
  read_verilog -defer $file
}
hierarchy -check -top ctu -chparam HIST_BINS $::env(HIST_BINS)

# generic synthesis, flat with the hierarchy kept in the names
# The window width registers of each slice are copies of one another by design (one set for each
# slice, so that no register drives the whole ring). They are kept so that opt_merge does not join them.
scratchpad -set flatten.separator /
yosys proc
setattr -set keep 1 *ctu_window*/w:*width_hot* *ctu_window*/w:*width_least* %u %ci1 *ctu_window*/t:\$dff %i
select -assert-count 20 *ctu_window*/w:*width_hot* *ctu_window*/w:*width_least* %u %ci1 *ctu_window*/t:\$dff %i
synth -top ctu -flatten -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
synth -top ctu -noabc -run fine:check

# registers
dfflibmap -liberty $sc_lib {*}$dont_use
opt

# logic, mapped for delay at the slow corner
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 0.005"
close $handle
setundef -zero
abc -D 13333 -constr $constraints -liberty $sc_lib {*}$dont_use

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__*df*
check -assert -mapped

tee -o $results/reports/synth_stat.txt stat -liberty $sc_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
