# ============================================================================
# start_pin_cone.ys : start pin fan-out of the compute side in reset
# ============================================================================
# Make puts the file names of the compute side in place of @SOURCES@. With
# rst_n held low, the start pin register must reach no register, memory,
# clock gate, SRAM or output of epn_compute.

read_verilog -lib tb/probe/kit_boxes.v
read_slang --ignore-assertions --top epn_compute -G START_RESET=0 @SOURCES@
hierarchy -top epn_compute
proc
flatten
memory -nomap
select -assert-count 1 w:start_pin
setattr -set keep 1 w:start_pin

# Reset held for one edge
delete -port epn_compute/rst_n
connect -set rst_n 1'b0
opt_expr -full
opt_muxtree
opt_expr -full
opt_clean -purge

# Fan-out of start_pin up to the first state element
select -set reach w:start_pin %co*:-$dff,$dffe,$sdff,$sdffe,$sdffce,$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre,$dlatch,$mem_v2,ICGx1_ASAP7_75t_R,fakeram_256x128,fakeram7_64x256
select -set state t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$dlatch t:$mem_v2 t:ICGx1_ASAP7_75t_R t:fakeram_256x128 t:fakeram7_64x256 %u %u %u %u %u %u %u %u %u %u %u %u %u %u %u
select -set sinks @reach %co @state %i
select -set outputs @reach o:* %i
select -count @reach
select -count @sinks
select -count @outputs
select -assert-none @sinks
select -assert-none @outputs
