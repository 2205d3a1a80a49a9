# ============================================================================
# libraries.tcl
# ASAP7 views shared by the flow stages
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set vt_tags      {L R SL}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {macro_lefs} {
    global platform_dir vt_tags
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# corners maps each corner (slow, fast, typical) to its macro views. A macro
# with one view for every corner is read again for each, which OpenSTA warns
# about (STA-1140) and accepts.

proc read_timing_views {corners} {
    global lib_dir vt_tags platform_dir
    source $platform_dir/liberty_suppressions.tcl

    # FF views lack some arcs of the SS views, and one-view macros are read
    # once per corner
    suppress_message STA 1111
    suppress_message STA 1140
    set pvt_of {slow SS fast FF typical TT}
    define_corners {*}[dict keys $corners]
    dict for {corner macro_libs} $corners {
        set pvt [dict get $pvt_of $corner]
        foreach tag $vt_tags {
            foreach group {AO INVBUF OA SIMPLE} {
                set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}VT_${pvt}_nldm_${date}.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${pvt}_nldm_220123.lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}
