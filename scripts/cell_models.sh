#!/bin/bash
# Cell models for gate-level runs
#
# Usage: scripts/cell_models.sh OUT_DIR [pins]
# Writes OUT_DIR/cells.f, a file list of the kit's cell models for all three
# threshold flavours. The platform ships RVT models only, so the LVT and SLVT
# ones are renamed run-time copies in OUT_DIR, which must lie under build/.
# The copies leave out the UDPs, which the RVT file already defines.
# With "pins", every flavour is copied without its celldefine marks and specify
# blocks, because the simulator's activity file lists the pins of no module that
# has either, and power analysis reads activity from the cells' pins. The timing
# checks drove the flops' delayed inputs, so these are then assigned straight.

set -eu
cd "$(dirname "$0")/.."

out_dir=${1:?usage: scripts/cell_models.sh OUT_DIR [pins]}
view=${2:-plain}
platform_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
model_dir=$platform_dir/verilog/stdcell
sources="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
         asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
         asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v"

# Check the kit's files
for source in $sources; do
    if [ ! -f "$model_dir/$source" ]; then
        echo "cell_models: $model_dir/$source is missing"
        exit 1
    fi
done
mkdir -p "$out_dir"

# Pick the edits of each copy
edits=()
flavours="L SL"
if [ "$view" = pins ]; then
    edits+=(-e '/^`(end)?celldefine/d' -e '/^\s*specify/,/^\s*endspecify/d')
    flavours="R L SL"
fi

# List the models, copying where a flavour or an edit needs it
# The RVT files come first, because they define the UDPs that the others use.
list=$out_dir/cells.f
: > "$list"
if [ "$view" != pins ]; then
    for source in $sources; do
        echo "$model_dir/$source" >> "$list"
    done
fi
for flavour in $flavours; do
    for source in $sources; do
        if [ "$flavour" = R ]; then
            flavour_edits=()
        else
            flavour_edits=(-e '/^primitive /,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g")
        fi
        copy=$out_dir/${source%.v}_$flavour.v
        sed -E "${edits[@]}" "${flavour_edits[@]}" "$model_dir/$source" > "$copy"
        if [ "$view" = pins ]; then
            perl -i -pe 's{^(\s*)wire ((?:delayed_\w+, )*delayed_\w+);}{
                my ($indent, $names) = ($1, $2);
                $indent . "wire $names;" . join("", map { (my $pin = $_) =~ s/^delayed_//;
                    /__/ ? "" : "\n${indent}assign $_ = $pin;" } split(/, /, $names)) }e' "$copy"
        fi
        echo "$copy" >> "$list"
    done
done
echo "cell_models: $(wc -l < "$list") model files listed in $list"
