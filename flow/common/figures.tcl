# Read the flat key = number figures of a TOML file into a dict
proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\w+)\s*=\s*([-0-9.eE+]+)\s*$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $file
  return $figures
}
