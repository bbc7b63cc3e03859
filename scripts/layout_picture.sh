#!/bin/bash
# Layout picture of a database
#
# Usage: scripts/layout_picture.sh DATABASE.odb PICTURE.png [WIDTH_PIXELS]
# Needs Xvfb (Debian package xvfb), because OpenROAD renders through its GUI.

set -euo pipefail
database=$1
picture=$2
width=${3:-900}

[ -f "$database" ] || { echo "layout picture: no database $database"; exit 1; }
command -v xvfb-run > /dev/null || { echo "layout picture: xvfb-run is missing (apt-get install xvfb)"; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# render inside the GUI, which then closes
cat > "$work/render.tcl" <<TCL
save_image -width $width $(realpath -m "$picture")
TCL
cat > "$work/open.tcl" <<TCL
read_db $(realpath "$database")
gui::show "source $work/render.tcl" false
exit
TCL

echo "layout picture: rendering $database"
XDG_RUNTIME_DIR=$work xvfb-run -a openroad -no_init "$work/open.tcl" > "$work/render.log" 2>&1 || true
[ -s "$picture" ] || { echo "layout picture: no picture written"; cat "$work/render.log"; exit 1; }
echo "layout picture: wrote $picture"
