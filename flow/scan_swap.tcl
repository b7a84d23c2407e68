# ============================================================================
# scan_swap.tcl  Replaces every flip-flop with its scan twin
# ============================================================================

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [$block findNet scan_en]
set swapped   0

if {$scan_net eq "NULL"} {
    utl::error FLW 901 "scan_swap: no scan_en net in the netlist"
}

# DFFHQN stores D and drives QN, exactly as SDFH does with SE low, so the
# swap keeps the function. Each flop keeps its name and Vt flavour.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
        continue
    }

    set name        [$inst getName]
    set clock_net   [[$inst findITerm CLK] getNet]
    set data_net    [[$inst findITerm D] getNet]
    set output_net  [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set scan_flop   [odb::dbInst_create $block $scan_master $name]

    foreach {pin net} [list CLK $clock_net D $data_net QN $output_net SE $scan_net] {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }

    # SI holds the flop's own value until the chains are stitched
    if {$output_net ne "NULL"} {
        [$scan_flop findITerm SI] connect $output_net
    }
    incr swapped
}

utl::info FLW 902 "scan_swap: $swapped flops replaced by SDFHx1"
