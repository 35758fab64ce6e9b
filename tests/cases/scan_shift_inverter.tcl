# an inverter in front of the first flop of chain 2, after the chain list was taken, so the
# simulation must see chain 2 deliver its pattern inverted
set victim {}
dict for {name chain} $on_chain {
  if {$chain == 2} {
    set victim [$block findInst $name]
    break
  }
}
set scan_input [$victim findITerm SI]
set net [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] case_inverter]
set inverted [odb::dbNet_create $block case_inverted]
$scan_input disconnect
$scan_input connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
puts "case: inverter in front of [$victim getName] on chain 2"
