#!/bin/sh
# Flat slack of ports a and f against the slack through the model that the
# same session writes. Exit 1 where the model written under the default
# set_joint_inputs 1 differs from the flat timing by more than 1 ps.
# usage: run.sh OUT [CASE_F]
set -e
out=$1
export CASE_F=${2:-}
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
export CELL_LIBS="$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz"
mkdir -p $out
cd $(dirname $0)
OUT=$out timeout 120 laypnr -no_init -no_splash -threads 4 -exit flat.tcl > $out/flat.log 2>&1
for joint in 1 0; do
    MODEL_LIB=$out/joint_min_$joint.lib timeout 120 laypnr -no_init -no_splash -threads 4 -exit model.tcl > $out/model_$joint.log 2>&1
done
grep -h '^flat\|^model' $out/flat.log $out/model_1.log $out/model_0.log > $out/slacks.txt
awk '
    $1 == "flat" && $3 == 1 { setup[$4] = $6; hold[$4] = $8; flat++ }
    $1 == "model" && $2 == "joint_min_1" { model++
        ds = $5 - setup[$3]; dh = $7 - hold[$3]
        printf "%s: model written under joint 1 minus flat: setup %+.2f ps, hold %+.2f ps\n", $3, ds, dh
        if (ds > 1 || ds < -1 || dh > 1 || dh < -1) bad++ }
    END { if (flat != 2 || model != 2) { print "missing results"; exit 2 }
          if (bad) { print "model differs from the flat timing"; exit 1 }
          print "model agrees with the flat timing" }' $out/slacks.txt
