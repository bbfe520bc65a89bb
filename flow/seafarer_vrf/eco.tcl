# the south port buffers go into the strip under the partitions
set group [[ord::get_db_block] findGroup south_port_buffers]
foreach port [port_names {opnd_p* res_p*}] {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    $group addInst [$iterm getInst]
  }
}

# lockup latches beside their scan_out buffers on the west edge
hold_latches_at_outputs
