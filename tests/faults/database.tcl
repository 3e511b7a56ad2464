read_db $::env(ODB)
set block [ord::get_db_block]

# The chain list and the port names come without the database's escapes.
proc find_named {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name"
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The copy is replaced by a rename, so that a file that shares its inode
# with another build is never written through.
proc save_database {} {
  set odb $::env(ODB)
  write_db $odb.new
  file rename -force $odb.new $odb
}
