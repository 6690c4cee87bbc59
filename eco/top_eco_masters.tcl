# civet_aie: the partitions' second-stepping masters taken into the top's
# database before the top's second stepping (mk/top_eco.mk). The closing
# database holds the base revision's partition LEFs. In the seventh pass the
# rounds kept them, so the top was routed against the base's obstructions:
# civet_conv's second stepping reaches 0.144 um nearer its lower and upper
# edges (its obstructions run from y = 0.031 um, the base's from 0.175 um),
# sign-off's macros check found the LEF in the database unlike the
# stepping's LEF, and lvs found hw_tin_cap[6] shorted into u_conv1.
#
# Each partition's second-stepping LEF is read as a library of its own
# (a copy named PARTITION_eco.lef, since a library takes its file's name),
# every instance of the partition takes that master, and the base library,
# then unused, is removed, so that the database holds one master of each
# name. The detailed routes of the rounds then see the new obstructions.
#
# ECO_START: the closing database; ECO_PARTITION_LEFS: the second-stepping
# LEFs; ECO_OUT: the database written (.odb)

foreach name {ECO_START ECO_PARTITION_LEFS ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_eco_masters: $name is not set"
  }
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set folder [file dirname $::env(ECO_OUT)]

foreach lef $::env(ECO_PARTITION_LEFS) {
  set name [file rootname [file tail $lef]]
  set old_lib [$db findLib $name]
  if {$old_lib eq "NULL"} {
    error "top_eco_masters: no library $name in $::env(ECO_START)"
  }
  set old [$old_lib findMaster $name]
  set copy [file join $folder ${name}_eco.lef]
  file copy -force $lef $copy
  read_lef -library $copy
  set new_lib [$db findLib ${name}_eco]
  if {$new_lib eq "NULL" || [$new_lib findMaster $name] eq "NULL"} {
    error "top_eco_masters: $copy gave no master $name"
  }
  set new [$new_lib findMaster $name]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $old} {
      continue
    }
    if {![$inst swapMaster $new]} {
      error "top_eco_masters: [$inst getName] does not take the second-stepping master $name"
    }
    incr swapped
  }
  if {$swapped == 0} {
    error "top_eco_masters: no instance of $name"
  }
  odb::dbLib_destroy $old_lib
  if {[$db findMaster $name] ne $new} {
    error "top_eco_masters: $name still found in another library"
  }
  puts "top_eco_masters: $swapped instances of $name take the master of $lef"
}
write_db $::env(ECO_OUT)
