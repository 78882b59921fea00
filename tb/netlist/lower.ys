# run in the simulation folder on netlist_in.json, the synthesized loge_top alone

read_json netlist_in.json
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh

# pads stay cells, on a two-state model, because Verilator cannot compare a net with z
chtype -map TRELLIS_IO TRELLIS_IO_TWO_STATE
hierarchy -top loge_top

# every LUT4, TRELLIS_FF, CCU2C, PFUMX, L6MUX21 and TRELLIS_DPR16X4 becomes the body of its model
proc
flatten
techmap -map +/simcells.v t:$_TBUF_
delete t:$scopeinfo
opt_clean -purge

# internal names become short ones, which keeps the C++ of the Verilator build small
rename -hide w:* x:* %d a:keep %d
opt_clean

rename loge_top loge_netlist
tee -q -o lower_stat.txt stat
write_verilog -noattr netlist.v
