# Ports of one version of the survivor memory

# Arguments: the module's new name, the sram_2p block of the survivor
# master, the model's free words and its read state, each list separated by
# commas, and the survivor instances.
lassign $argv module block words state
set words [split $words ,]
set state [split $state ,]
set rams [lrange $argv 4 end]
puts "probes: $module with [llength $rams] survivor macros"

# Cut every unit but the traceback and the survivor macros
yosys hierarchy -top gimlet_vd
yosys proc
yosys cutpoint -blackbox

# Drive the traceback's inputs from the proof
yosys expose -input gimlet_vd/w:step gimlet_vd/w:s4_valid gimlet_vd/w:dec_word gimlet_vd/w:det_rst_n

# Bring out what the traceback uses and decodes
yosys cd gimlet_vd
foreach net {write_position blocks_written capture_enable capture_word issued_merge issued_decode issued_position
    use_merge use_decode use_position merge_word decode_word merge_state decode_state
    dec_valid dec_a dec_b dec_index dec_block_odd} {
  yosys rename -output u_traceback.$net traceback_$net
}

# Bring out each macro's ports and drive its model from the proof
foreach ram $rams {
  set name [string range $ram 2 end]
  foreach net {wr_en wr_addr rd_en rd_addr} {
    yosys rename -output $ram.$net ${name}_$net
  }
  foreach net [concat watched_word $state] {
    yosys rename -output $ram.$block.u_macro.$net ${name}_$net
  }
  foreach net [concat watch watched_address $words] {
    yosys rename $ram.$block.u_macro.$net ${name}_$net
    yosys expose -input w:${name}_$net
  }
}

# Drop the old hierarchical names, which traces would otherwise use
yosys setattr -unset hdlname w:traceback_* w:survivor_*
yosys cd ..

# Clock the gated registers from clk_det with the gate's enable
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean

# Stop if a latch or a gated clock is left
yosys select -assert-none gimlet_vd/t:\$dlatch gimlet_vd/t:\$adlatch gimlet_vd/t:\$dlatchsr
yosys select -assert-count 1 gimlet_vd/t:\$*dff* %x:+\[CLK\] gimlet_vd/w:* %i
yosys rename gimlet_vd $module
