set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# muxed-D twin of every flop
# Each flop is rebuilt under its own name on the scan master, so registers keep their names
# for equivalence. SCD takes the flop's own output until the chains are stitched by location.
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> kind size]} continue

  set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_${size}]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_1]
  }
  if {$scan_master eq "NULL"} {
    utl::error FLW 9020 "[$inst getName]: no scan twin of $master_name"
  }

  set name [$inst getName]
  $inst rename "${name}__unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    set scan_iterm [$scan_inst findITerm $pin]
    if {$scan_iterm eq "NULL"} {
      utl::error FLW 9021 "$name: [$scan_master getName] has no pin $pin"
    }
    $scan_iterm connect $net
  }

  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}__q"]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  [$scan_inst findITerm SCE] connect $scan_en_net

  odb::dbInst_destroy $inst
  dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
  utl::info FLW 9022 "$count flops now $master"
}
