# Result lines of the sign-off scripts

# Record one figure under a key without a colon, and print it with the script's own prefix
proc judge {key value limit ok} {
    upvar #0 results results failures failures
    set verdict [expr {$ok ? "pass" : "fail"}]
    if {!$ok} {
        incr failures
    }
    set line [format "%-6s %-40s %10s  %s" $verdict $key $value $limit]
    lappend results $line
    puts "$::judge_prefix: $line"
}
