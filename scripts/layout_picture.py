#!/usr/bin/env python3
"""Write a PNG of a placed or routed database, or of a final GDS with every partition's layout in place:
python3 scripts/layout_picture.py DB|GDS PNG [--width N]."""
import argparse
import glob
import os
import subprocess
import sys
import tempfile

RENDER = r'''
import pya
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_routing = True
config.produce_pins = True
config.produce_obstructions = False
config.produce_via_geometry = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-color", "#808080")
view.save_image(png, int(width), int(height))
'''

# a GDS in the kit's colours, signal metals and diffusion only, every level of the hierarchy drawn; the
# top metals carry power straps that would hide the rest
RENDER_GDS = r'''
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
shown = ("Metal2", "Metal3", "Metal4", "Metal5", "Activ")
for layer in view.each_layer():
    layer.visible = layer.name.startswith(shown) and layer.source_datatype == 0
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, int(width), int(height))
'''


def render_gds(args):
    layout = subprocess.run([os.environ.get("PYTHON_EXE", "python3"), "-c",
                             "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); "
                             "box = layout.top_cell().dbbox(); print(box.width(), box.height())", args.database],
                            check=True, capture_output=True, text=True).stdout.split()
    ratio = float(layout[1]) / float(layout[0])
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    with tempfile.TemporaryDirectory() as folder:
        render = os.path.join(folder, "render.py")
        with open(render, "w") as handle:
            handle.write(RENDER_GDS)
        command = ["klayout", "-zz", "-r", render, "-rd", f"gds_file={os.path.abspath(args.database)}",
                   "-rd", f"layer_properties={properties}", "-rd", f"png={os.path.abspath(args.png)}",
                   "-rd", f"width={args.width}", "-rd", f"height={max(200, int(args.width * ratio))}"]
        if not os.environ.get("DISPLAY"):
            command = ["xvfb-run", "-a"] + command
        subprocess.run(command, check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if not os.path.exists(args.database):
        sys.exit(f"LAYOUT_PICTURE FAIL: no database {args.database}")
    if args.database.endswith(".gds"):
        render_gds(args)
        if not os.path.exists(args.png):
            sys.exit("LAYOUT_PICTURE FAIL: no picture written")
        print(f"LAYOUT_PICTURE {args.png}")
        return

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_1P_*.lef")))
    lefs += [path for path in ["build/channel/views/channel.lef"] if os.path.exists(path)]

    with tempfile.TemporaryDirectory() as folder:
        def_file = os.path.join(folder, "layout.def")
        script = os.path.join(folder, "write_def.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(args.database)}\nwrite_def {def_file}\n")
        subprocess.run(["openroad", "-exit", "-no_splash", script], check=True, stdout=subprocess.DEVNULL)
        with open(def_file) as handle:
            for line in handle:
                if line.startswith("DIEAREA"):
                    numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
                    break
        ratio = (numbers[3] - numbers[1]) / (numbers[2] - numbers[0])
        render = os.path.join(folder, "render.py")
        with open(render, "w") as handle:
            handle.write(RENDER)
        command = ["klayout", "-zz", "-r", render, "-rd", f"lefs={','.join(lefs)}", "-rd", f"def_file={def_file}",
                   "-rd", f"png={os.path.abspath(args.png)}", "-rd", f"width={args.width}",
                   "-rd", f"height={max(200, int(args.width * ratio))}"]
        if not os.environ.get("DISPLAY"):
            command = ["xvfb-run", "-a"] + command
        subprocess.run(command, check=True)
    if not os.path.exists(args.png):
        sys.exit("LAYOUT_PICTURE FAIL: no picture written")
    print(f"LAYOUT_PICTURE {args.png}")


if __name__ == "__main__":
    main()
