# ------------------------------------------------------------------------------
# release.tcl  Values of the release named by JLTE_RELEASE
# ------------------------------------------------------------------------------
# Every value comes from releases/default.toml, which holds those of
# releases 1.0 to 3.0, and a release named in the environment replaces some
# of them. A name that the default file does not hold is an error, so that a
# misspelt value never falls back to the earlier releases' behaviour.
proc read_release_file {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set values {}
    foreach line $lines {
        regsub {#.*$} $line {} line
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\s*([a-z0-9_]+)\s*=\s*([0-9.]+)\s*$} $line -> key value]} {
            dict set values $key $value
        } elseif {[regexp {^\s*([a-z0-9_]+)\s*=\s*"([^"]*)"\s*$} $line -> key value]} {
            dict set values $key $value
        } else {
            error "release.tcl: $path: cannot read '$line'"
        }
    }
    return $values
}

array unset ::release
array set ::release [read_release_file constraints/releases/default.toml]
set ::release(name) default

if {[info exists ::env(JLTE_RELEASE)] && $::env(JLTE_RELEASE) ne ""} {
    set release_path constraints/releases/$::env(JLTE_RELEASE).toml
    dict for {key value} [read_release_file $release_path] {
        if {![info exists ::release($key)]} {
            error "release.tcl: $release_path: $key is not a release value"
        }
        set ::release($key) $value
    }
    set ::release(name) $::env(JLTE_RELEASE)
}
