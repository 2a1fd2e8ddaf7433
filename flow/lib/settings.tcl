source flow/decon/setup.tcl
foreach name $argv {
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      puts "$name\($key\) [set ${name}($key)]"
    }
  } else {
    puts "$name [set $name]"
  }
}
