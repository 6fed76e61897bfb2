# Variables of a flow settings file, as make would read its plain assignments
# A settings file may include config.mk from its own folder. Includes through other variables,
# such as backend.mk, are not read.
set settings {}
proc read_settings {path} {
  set config_file [open $path]
  foreach line [split [read $config_file] "\n"] {
    if {[regexp {^\s*-?include\s+(.+?)\s*$} $line -> included]} {
      set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} "[file dirname $path]/"] $included]
      if {![string match {*$(*} $included]} {
        read_settings $included
      }
    } elseif {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set ::settings $name $value
    }
  }
  close $config_file
}
