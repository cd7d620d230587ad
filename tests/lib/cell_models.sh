# ============================================================================
# cell_models.sh    kit cell models for Icarus gate-level runs
# ============================================================================

# The kit ships RVT models only. LVT and SLVT share their logic, so the names
# are changed. Edge paths with ifnone are dropped because Icarus cannot read
# them, and the gates that only feed timing checks are dropped, which saves
# a third of the run time. Gates get 10 ps and flop and latch outputs 300 ps,
# more than a clock path of 30 cells, so that a shift never races its clock.
# Sourced by a runner that defines fail, build and stdcell; fills models.
models=()
mkdir -p "$build/models"
for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  source_file=$stdcell/asap7sc7p5t_$name.v
  [ -f "$source_file" ] || fail "$source_file not found"
  for flavour in L R SL; do
    model=$build/models/asap7sc7p5t_${name/RVT/$flavour}.v
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
        -e '/ifnone *(\(neg\|pos\)edge/d' \
        -e '/\/\/ Additional timing gates/,/^[[:space:]]*specify/{/^[[:space:]]*specify/!d}' \
        -e 's/^\([[:space:]]*\)buf (\(Q\|QN\),/\1buf #0.300 (\2,/' \
        -e 's/^\([[:space:]]*\)\(and\|or\|not\|buf\) (\(Y\|GCLK\|CON\|SN\|H\|L\),/\1\2 #0.010 (\3,/' \
        "$source_file" > "$model"
    [ "$(grep -c '^module ' "$model")" -eq "$(grep -c '^module ' "$source_file")" ] \
      || fail "$model lost modules in the conversion"
    models+=("$model")
  done
done
grep -q 'buf #0.300 (QN,' "$build/models/asap7sc7p5t_SEQ_L_TT_220101.v" || fail "no flop output delay was inserted"
