#!/bin/bash
# Equivalence of a mutated module

# Exit with 10 on a failure of its own, so that no failure before the check reads as a
# verdict of the checker, whose exit codes run from 0 to 5.
stop() {
  echo "equivalence: $1"
  exit 10
}

for name in DESIGN RESET_PORT RESET_CYCLES PROOF_DIR REFERENCE_FILES SYNTH_LIBS THREADS; do
  [ -n "${!name:-}" ] || stop "$name is not set"
done
job_template=$(dirname "$0")/equiv.mutant.yaml

# Write the reference of the original RTL
boxes=()
for box in ${SYNTH_BLACKBOXES:-none}; do
  if [ "$box" != none ]; then
    boxes+=(--blackbox "$box")
  fi
done
rm -rf "$PROOF_DIR/in" && mkdir -p "$PROOF_DIR/in" || stop "cannot make $PROOF_DIR/in"
echo "equivalence: reference of the original $DESIGN"
gatesyn ref --top "$DESIGN" "${boxes[@]}" --ignore-assertions -o "$PROOF_DIR/in/ref.v" $REFERENCE_FILES \
  > "$PROOF_DIR/ref.log" 2>&1 || { tail -5 "$PROOF_DIR/ref.log"; stop "reference of $DESIGN failed"; }

# Take the mutated netlist and its hints
cp "$PROOF_DIR/synth/synth.v" "$PROOF_DIR/in/synth.v" || stop "no netlist in $PROOF_DIR/synth"
cp -r "$PROOF_DIR/synth/hints" "$PROOF_DIR/in/hints" || stop "no hints in $PROOF_DIR/synth"

# Write the job
libs=$(printf "'%s', " $SYNTH_LIBS)
sed -e "s|@TOP@|$DESIGN|g; s|@RESET@|$RESET_PORT|; s|@RESET_CYCLES@|$RESET_CYCLES|; s|@LIBS@|${libs%, }|; s|@THREADS@|$THREADS|" \
  "$job_template" > "$PROOF_DIR/job.yaml" || stop "cannot write the job"

# Run the check in the real folder, because the checker refuses a path through a link
echo "equivalence: $DESIGN, mutated netlist against the original RTL"
cd "$(realpath "$PROOF_DIR")" || stop "cannot enter $PROOF_DIR"
start=$(date +%s)
eqcheck --config job.yaml > equiv.log 2>&1
status=$?
tail -4 equiv.log
echo "equivalence: $DESIGN exit $status after $(( $(date +%s) - start )) s"
exit $status
