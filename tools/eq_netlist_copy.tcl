# ============================================================================
# eq_netlist_copy.tcl
# Copy of a placed netlist for the equivalence check
# ============================================================================
# Usage: tclsh tools/eq_netlist_copy.tcl IN.v OUT.v [PORT...]
#
# Two edits, each reported, on the first module of IN.v, which is expected
# to be flat:
#   - Instances without a single connection, 'CELL NAME ();', are left out.
#     These are the tap cells (and later filler and decap cells), which have
#     only supply pins and no Liberty view; an instance that connects nothing
#     cannot change a function, so the check can run without dropping
#     anything by default.
#   - Each PORT (the scan outputs, which the chains drive and the RTL ties
#     low) leaves the port list, and its 'output' declaration becomes a
#     'wire' of the same range, so that the chain's last net stays driven and
#     unread. The reference loses the same ports.
# Exits 2 when a port is not in the port list or has no output declaration.

proc fail {message} {
  puts stderr "eq_netlist_copy: $message"
  exit 2
}

if {[llength $argv] < 2} {
  fail "usage: tclsh tools/eq_netlist_copy.tcl IN.v OUT.v \[PORT...\]"
}
lassign $argv in_file out_file
set ports [lrange $argv 2 end]

set channel [open $in_file]
set text [read $channel]
close $channel

# Unconnected instances
set dropped [dict create]
foreach {all cell} [regexp -all -inline -line {^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*$} $text] {
  dict incr dropped $cell
}
set text [regsub -all -line {^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n} $text {}]
dict for {cell count} $dropped {
  puts "eq_netlist_copy: $count unconnected instances of $cell left out"
}

# Port list of the first module
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text all list_range]} {
  fail "no module header in $in_file"
}
lassign $list_range list_start list_end
set names [lmap name [split [string range $text $list_start $list_end] ","] {string trim $name}]

foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    fail "port '$port' is not in the port list of $in_file"
  }
  set names [lreplace $names $index $index]
}
set text [string replace $text $list_start $list_end [join $names ",\n    "]]

# Declarations: 'output [m:n] PORT;' or 'output PORT;' becomes a wire
foreach port $ports {
  set quoted [regsub -all {[][\\$.^*+?(){}|]} $port {\\&}]
  set pattern "(\n\[ \t\]*)output(\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?)$quoted\[ \t\]*;"
  set replacement "\\1wire\\2[string map {\\ \\\\ & \\&} $port];"
  if {[regsub $pattern $text $replacement text] != 1} {
    fail "no output declaration of '$port' in $in_file"
  }
  puts "eq_netlist_copy: port $port made an internal wire"
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
