# diagnosis: signal pins without a preferred access point
# sourced in an ECO session at the point of its detailed route (run r09: the
# ECO script of 1da759b up to its route, then this file). runs the router's
# pin access and counts the signal pins of standard cells that have no
# preferred access point; DIAG_PINS names pins to print in full, separated
# by spaces and spelled as the database spells them. it sets no pass or
# fail.
pin_access
set block [ord::get_db_block]
if {[info exists ::env(DIAG_PINS)]} {
  foreach name [split $::env(DIAG_PINS)] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts "pin access: no instance for $name"
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    puts "pin access: $name preferred [llength [$iterm getPrefAccessPoints]] all [llength [$iterm getAccessPoints]]"
  }
}
set none 0
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr checked
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      incr none
      if {$none <= 30} {
        puts "pin access: none preferred at [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "pin access: $none of $checked signal pins without a preferred access point"
