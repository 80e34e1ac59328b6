#!/usr/bin/env bash
# GDS layer comparison on changed copies

# Every copy but the first is wrong on purpose: the comparison must accept
# the added met2 shape, reject the others, and this test fails on any other
# outcome.
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: run.sh BASE_GDS WORK_DIR" >&2
  exit 2
fi
base_gds=$1
work_dir=$2
python=${PYTHON_EXE:-python3}
compare=$(cd "$(dirname "$0")/../../scripts" && pwd)/compare_gds_layers.py
top=gimlet_vd
missed=0

if [ ! -f "$base_gds" ]; then
  echo "test: FAIL no base layout $base_gds"
  exit 1
fi
mkdir -p "$work_dir"

# Write the copies of the base
echo "test: writing changed copies of $base_gds in $work_dir"
"$python" - "$base_gds" "$work_dir" "$top" <<'EOF' || { echo "test: FAIL the copies were not written"; exit 1; }
import sys
import klayout.db as db

base_gds, work_dir, top_name = sys.argv[1:]
layout = db.Layout()
layout.read(base_gds)
top = layout.cell(top_name)
um = int(round(1 / layout.dbu))
die = top.bbox()


def free_box(index, width, height):
    """A box across the middle of the die that touches no shape of the layer."""
    x = die.center().x
    for _ in range(2000):
        box = db.Box(x, die.center().y, x + width, die.center().y + height)
        if top.begin_shapes_rec_touching(index, box).at_end():
            return box
        x += um
    sys.exit(f"test: no free place on {layout.get_info(index)}")


# One met2 strap added on the drawing datatype
met2 = layout.layer(69, 20)
box = free_box(met2, int(0.14 * um), 2 * um)
shape = top.shapes(met2).insert(box)
layout.write(f"{work_dir}/met2_added.gds")
top.shapes(met2).erase(shape)
print(f"test: wrote met2_added.gds with a met2 strap at {box.to_dtype(layout.dbu)}")

# One via4 cut added, on met4's layer number
via4 = layout.layer(71, 44)
box = free_box(via4, int(0.8 * um), int(0.8 * um))
shape = top.shapes(via4).insert(box)
layout.write(f"{work_dir}/via4_added.gds")
top.shapes(via4).erase(shape)
print(f"test: wrote via4_added.gds with a via4 cut at {box.to_dtype(layout.dbu)}")

# One logic cell moved by one placement site
site = int(0.46 * um)
for instance in top.each_inst():
    if instance.cell.name == "sky130_fd_sc_hd__inv_2":
        before = instance.dcplx_trans
        instance.transform(db.Trans(site, 0))
        break
else:
    sys.exit("test: no sky130_fd_sc_hd__inv_2 in the base")
layout.write(f"{work_dir}/cell_moved.gds")
print(f"test: wrote cell_moved.gds with the sky130_fd_sc_hd__inv_2 at {before} moved 0.46 um east")

# Small layouts: a renamed li1 label, an empty top cell, a layer that the
# kit does not name, and a file that is no GDS
for name, layer, label in (("small", (68, 20), "A"), ("li1_label", (68, 20), "B"),
                           ("unnamed_layer", (250, 7), None), ("empty_top", None, None)):
    small = db.Layout()
    small.dbu = layout.dbu
    cell = small.create_cell(top_name)
    if layer:
        cell.shapes(small.layer(*layer)).insert(db.Box(0, 0, um, um))
    if label:
        cell.shapes(small.layer(67, 5)).insert(db.Text(label, db.Trans(um // 2, um // 2)))
    small.write(f"{work_dir}/{name}.gds")
with open(f"{work_dir}/not_gds.gds", "w") as output:
    output.write("not a stream file\n")
print("test: wrote small.gds, li1_label.gds, unnamed_layer.gds, empty_top.gds and not_gds.gds")
EOF

# Run the comparison and hold its status and report to the expectation
expect() {
  local case=$1 base=$2 eco=$3 want=$4
  shift 4
  local masks=$work_dir/$case.txt
  local log=$work_dir/$case.log
  local start=$SECONDS
  "$python" "$compare" "$base" "$eco" --top $top --masks "$masks" --threads 4 > "$log" 2>&1
  local status=$?
  echo "test: $case took $((SECONDS - start)) s, exit $status"
  if [ "$want" = pass ] && [ $status -ne 0 ]; then
    echo "test: FAIL the comparison rejected $case: $(tail -n 1 "$log")"
    missed=$((missed + 1))
  elif [ "$want" = fail ] && [ $status -eq 0 ]; then
    echo "test: FAIL the comparison passed $case"
    missed=$((missed + 1))
  fi
  for pattern in "$@"; do
    if grep -Eq -- "$pattern" "$log" "$masks" 2>/dev/null; then
      echo "test: ok   $case: $pattern"
    else
      echo "test: FAIL $case did not report: $pattern"
      missed=$((missed + 1))
    fi
  done
}

# Count the differing layers of a mask list
differing() {
  grep -cE '^[0-9]+/[0-9]+ .* differs ' "$work_dir/$1.txt" 2>/dev/null
}

expect met2_added "$base_gds" "$work_dir/met2_added.gds" pass \
  '^69/20 +met2\.drawing +layer map +may change +differs ' \
  'PASS 1 layer changed \(met2\.drawing\)'
if [ "$(differing met2_added)" != 1 ]; then
  echo "test: FAIL met2_added lists $(differing met2_added) differing layers, not 1"
  missed=$((missed + 1))
fi

expect cell_moved "$base_gds" "$work_dir/cell_moved.gds" fail \
  'instance only in base: sky130_fd_sc_hd__inv_2 ' \
  'instance only in ECO: sky130_fd_sc_hd__inv_2 ' \
  '^65/20 +diff\.drawing .* frozen +differs ' \
  'FAIL [0-9]+ frozen layers changed .* and 2 placed instances differ'

expect via4_added "$base_gds" "$work_dir/via4_added.gds" fail \
  '^71/44 +via4\.drawing +layer map +frozen +differs ' \
  '^71/20 +met4\.drawing +layer map +may change +same ' \
  'FAIL 1 frozen layer changed \(via4\.drawing\) and 0 placed instances differ'

expect li1_label "$work_dir/small.gds" "$work_dir/li1_label.gds" fail \
  '^67/5 +li1\.label +layer map +frozen +differs +0\.000 +2 ' \
  'FAIL 1 frozen layer changed \(li1\.label\) and 0 placed instances differ'
expect not_gds "$work_dir/small.gds" "$work_dir/not_gds.gds" fail 'FAIL cannot read .*not_gds\.gds'
expect empty_top "$work_dir/small.gds" "$work_dir/empty_top.gds" fail "FAIL .*empty_top\.gds: the top cell $top is empty"
expect unnamed_layer "$work_dir/unnamed_layer.gds" "$work_dir/unnamed_layer.gds" fail 'FAIL no name in the kit for layer 250/7'

if [ $missed -ne 0 ]; then
  echo "test: FAIL $missed expectations missed"
  exit 1
fi
echo "test: PASS the comparison accepted the met2 change and rejected every broken copy"
