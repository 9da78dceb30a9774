# ============================================================================
# eq_netlist_copy.tcl
# Copy of a placed netlist for the equivalence check
# ============================================================================
# Usage: tclsh tools/eq_netlist_copy.tcl IN.v OUT.v [PORT...]
#
# One refusal and two edits, each reported, on the first module of IN.v,
# which is expected to be flat:
#   - A continuous assignment ('assign A = B;') is refused. The placed and
#     routed netlists of this flow have none; the layout writer prints one
#     where a port sits on a net of another name, and then renames any net
#     that bears the port's own name. In the discarded ECO-stage layout of
#     the bank, scan_out[0] sat on the output net of a functional flop and
#     the tie-low buffer of synthesis drove a net named scan_out[0]: a
#     reader of the layout by names joins the two. With the port taken off,
#     the assignment would only set an internal wire, and the check would
#     pass.
#   - Instances without a single connection, 'CELL NAME ();', are left out.
#     These are the tap cells (and later filler and decap cells), which have
#     only supply pins and no Liberty view; an instance that connects nothing
#     cannot change a function, so the check can run without dropping
#     anything by default.
#   - Each PORT (the scan outputs, which the chains drive and the RTL ties
#     low) leaves the port list, and its 'output' declaration becomes a
#     'wire' of the same range, so that the chain's last net stays driven and
#     unread. The reference loses the same ports.
# Exits 2 on an assignment, and when a port is not in the port list or has
# no output declaration.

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

# Continuous assignments
set assigns [regexp -all -inline {(?:^|\n)[ \t]*assign[ \t]+([^=;]+?)[ \t]*=[ \t]*([^;]+?)[ \t]*;} $text]
if {[llength $assigns] > 0} {
  foreach {all left right} $assigns {
    set what ""
    foreach port $ports {
      if {$left eq $port || [string match "$port\\\[*" $left]} {
        set what " (a port to take off)"
      }
    }
    puts stderr "eq_netlist_copy: assign $left = $right$what"
  }
  fail "[expr {[llength $assigns] / 3}] continuous assignments in $in_file, refused (a placed netlist of this flow has none)"
}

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
