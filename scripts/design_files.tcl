#!/usr/bin/env tclsh
package require json

set stream [open [lindex $argv 0]]
set design [json::json2dict [read $stream]]
close $stream
puts [join [dict get $design files] " "]
