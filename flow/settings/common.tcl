# ======================================================================
# common.tcl
# Kit files and cell choices of both levels
# ======================================================================

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set row_height   0.270

# Threshold flavours, main one first
set vt_flavours {L SL R}
set vt_names    {L LVT R RVT SL SLVT}

proc kit_libs {corner {flavours ""}} {
    global lib_dir vt_flavours vt_names
    if {$flavours eq ""} {
        set flavours $vt_flavours
    }
    set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
    set files {}
    foreach flavour $flavours {
        set vt [dict get $vt_names $flavour]
        dict for {group date} $dates {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc kit_lefs {} {
    global lef_dir vt_flavours
    lmap flavour $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
}

# Memory macro, typical view only
set ram_lib  $lib_dir/fakeram7_256x32.lib
set ram_lef  $lef_dir/fakeram7_256x32.lef
set ram_cell fakeram7_256x32

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQN (swapped to SDFH later).
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}

# Scan flop for each plain flop
set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Spare module: role, cell and count. The mix follows the cells that the
# functional ECO of release 1.2 added (AO32, INV, AND2, OR2, AO21, OA21
# and AOI22 most) and the usual ECO functions. No mux stands in the kit,
# so AO22 with an inverter on its select takes that place.
set spare_cells {
    inv_small  INVx1_ASAP7_75t_L    3
    inv_large  INVx3_ASAP7_75t_L    1
    buf_small  BUFx2_ASAP7_75t_L    1
    buf_large  BUFx4_ASAP7_75t_L    1
    nand2      NAND2x1_ASAP7_75t_L  2
    nor2       NOR2x1_ASAP7_75t_L   2
    and2       AND2x2_ASAP7_75t_L   1
    or2        OR2x2_ASAP7_75t_L    1
    aoi21      AOI21x1_ASAP7_75t_L  1
    oai21      OAI21x1_ASAP7_75t_L  1
    aoi22      AOI22x1_ASAP7_75t_L  1
    oai22      OAI22x1_ASAP7_75t_L  1
    ao21       AO21x1_ASAP7_75t_L   1
    oa21       OA21x2_ASAP7_75t_L   1
    ao22       AO22x1_ASAP7_75t_L   1
    ao32       AO32x1_ASAP7_75t_L   2
    xor2       XOR2x1_ASAP7_75t_L   1
    xnor2      XNOR2x1_ASAP7_75t_L  1
    flop       SDFHx1_ASAP7_75t_L   2
}
# Least share of the registers within reach for which a second clock
# gets a spare flop
set spare_flop_share 0.2
set spare_tie_fanout 12
set spare_pattern    spare_*

# Fixed cells
set tap_cell   TAPCELL_ASAP7_75t_L
set tie_high   {TIEHIx1_ASAP7_75t_L H}
set tie_low    {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree cells, LVT as the flops
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_L

# Fill and decap in every flavour, since a gap takes the implant of the
# cells beside it
set fill_cells {}
foreach flavour $vt_flavours {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$flavour
    }
}
