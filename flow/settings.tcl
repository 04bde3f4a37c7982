proc read_settings {path} {
  set section ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[(\w+)\]$} $line -> section]} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      close $handle
      error "$path: cannot read '$line'"
    }
    set ::cfg($section.$key) $value
  }
  close $handle
}

proc setting {name} {
  if {![info exists ::cfg($name)]} {
    error "no setting $name"
  }
  return $::cfg($name)
}

