# The level that a script of this folder works on
# FLOW_LEVEL is lane or top. Each level's make rules and flow settings pass
# the script's inputs under the level's prefix (LANE_DB, TOP_DB and so on),
# and level_env reads them by their name without it.
if {![info exists ::env(FLOW_LEVEL)] || $::env(FLOW_LEVEL) ni {lane top}} {
    error "FLOW_LEVEL must be lane or top"
}
set ::flow_level $::env(FLOW_LEVEL)

proc level_env {name {default "\0"}} {
    set key "[string toupper $::flow_level]_$name"
    if {[info exists ::env($key)]} {
        return $::env($key)
    }
    if {$default ne "\0"} {
        return $default
    }
    error "$key is not set"
}

proc level_has {name} {
    return [info exists ::env([string toupper $::flow_level]_$name)]
}
