"""Bad cases of the floorplan check's spare cell rules, written into tests/cases."""
import os
out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
regions = [("west", 0, 51030), ("tile0", 51030, 78664), ("tile1", 78664, 106482), ("tile2", 106482, 134976),
           ("tile3", 134976, 164270), ("centre", 164270, 243300), ("tile4", 243300, 271112),
           ("tile5", 271112, 298820), ("tile6", 298820, 326856), ("tile7", 326856, 354942)]
start = "tests/cases/floorplan_spare_far_register.def"

def case(name, expect, comment, start_line=True, drop=None, moved=None, resized=None, placed=None, connected=None, register=False):
    components, nets = [], []
    for region, x0, x1 in regions:
        if region == drop:
            continue
        group = f"spare_{region}_0"
        x = round(((x0 + x1) / 2 - 810) / 54) * 54
        cells = [("tie_lo0", "TIELOx1"), ("nand2_0", "NAND2xp33"), ("icg0", "ICGx1"), ("dff0", "DFFHQNx1")]
        for number, (role, master) in enumerate(cells):
            cell = f"{group}_{role}"
            cx = x + 1134 * number + (54 if cell == moved else 0)
            master = resized[1] if resized and cell == resized[0] else master
            status = "PLACED" if cell == placed else "FIXED"
            components.append(f"  - {cell} {master}_ASAP7_75t_R + {status} ( {cx} 540 ) N ;")
        loads = f"( {group}_nand2_0 A ) ( {group}_nand2_0 B ) ( {group}_icg0 CLK ) ( {group}_icg0 ENA ) ( {group}_icg0 SE ) ( {group}_dff0 D )"
        nets.append(f"  - {group}_lo0 ( {group}_tie_lo0 L ) {loads} ;")
        nets.append(f"  - {group}_clock ( {group}_icg0 GCLK ) ( {group}_dff0 CLK ) ;")
    if register:
        components.append("  - u_host.pending$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 270 58050 ) FS ;")
    if connected:
        components.append("  - u_host.eco_inverter INVx1_ASAP7_75t_R + PLACED ( 30000 540 ) N ;")
        nets.append(f"  - eco_net ( {connected} Y ) ( u_host.eco_inverter A ) ;")
    lines = [f"# expect: {expect}"]
    if start_line:
        lines.append(f"# start: {start}")
    lines += [f"# {comment}", "# written by tests/make_spare_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tqm ;",
              "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 354942 58320 ) ;",
              "ROW ROW_0 asap7sc7p5t 0 0 N DO 6573 BY 1 STEP 54 0 ;", f"REGIONS {len(regions)} ;"]
    lines += [f"  - {region} ( {x0} 0 ) ( {x1} 58320 ) + TYPE FENCE ;" for region, x0, x1 in regions]
    lines += ["END REGIONS", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", f"NETS {len(nets)} ;"] + nets
    lines += ["END NETS", "END DESIGN"]
    open(os.path.join(out, name), "w").write("\n".join(lines) + "\n")

case("floorplan_spare_far_register.def", "register u_host/pending$_DFF_P_ lies 83.5 um from its nearest spare group spare_west_0",
     "a scan flop in the north-west corner, far from every spare group\n"
     "# Each region holds one group of a tie, a NAND, a clock gate and a flop behind the gate,\n"
     "# whose other inputs the tie holds low.\n"
     "# The other spare cases name this floorplan as their start.",
     start_line=False, register=True)
case("floorplan_spare_missing_group.def", "region tile5 holds no spare group", "the spare group of tile 5 is gone", drop="tile5")
case("floorplan_spare_moved.def", "spare cell spare_tile2_0_nand2_0 moved from", "a spare NAND moved one site east", moved="spare_tile2_0_nand2_0")
case("floorplan_spare_resized.def", "spare cell spare_centre_0_nand2_0 is NAND2xp5_ASAP7_75t_R, not NAND2xp33_ASAP7_75t_R",
     "a spare NAND sized up", resized=("spare_centre_0_nand2_0", "NAND2xp5"))
case("floorplan_spare_connected.def", "spare cell spare_west_0_nand2_0 drives net eco_net", "a spare NAND drives an inverter of the host", connected="spare_west_0_nand2_0")
case("floorplan_spare_unfixed.def", "spare cell spare_tile6_0_dff0 is placed, not fixed", "a spare flop left free to move", placed="spare_tile6_0_dff0")
