#!/usr/bin/env bash
set -u
name=$1
work=$2
task=$3
expect=$4
edit=${5:-}
commit=${PACKER_COMMIT:-fd70bcd}
limit=${PACKER_TIME_LIMIT:-900}
here=formal/capture_packer

fail() {
  echo "RESULT FAIL $name $*"
  exit 1
}

# STAGE THE SOURCES
rm -rf "$work"
mkdir -p "$work/src"
cp rtl/pkg/dsc_pkg.sv rtl/bridge/bridge_pkg.sv rtl/lib/io_cells.sv rtl/bridge/video_capture.sv \
  $here/packer_miter.sv $here/packer_equiv.sby "$work/src/" || fail "a source file is missing"

# SHIFT FORM FROM HISTORY
# The packer change is reversed on the current file, so the two copies differ
# in the packer alone even if the rest of the capture has changed since. The
# patch has no context lines, so a change next to a packer line since then
# does not stop it; each removed line must still match exactly, and on the
# file at e505306 it gives the same copy as a patch with three lines.
git diff -U0 "$commit^" "$commit" -- rtl/bridge/video_capture.sv > "$work/packer.patch" 2> "$work/git.log" \
  || fail "git cannot read commit $commit: $(head -c 200 "$work/git.log")"
[ -s "$work/packer.patch" ] || fail "commit $commit does not change rtl/bridge/video_capture.sv"
cp rtl/bridge/video_capture.sv "$work/src/video_capture_shift.sv"
patch -s -R "$work/src/video_capture_shift.sv" < "$work/packer.patch" > "$work/patch.log" 2>&1 \
  || fail "the packer change of $commit does not reverse on the current file: $(head -c 200 "$work/patch.log")"
sed -i 's/^module video_capture$/module video_capture_shift/' "$work/src/video_capture_shift.sv"
grep -q '^module video_capture_shift$' "$work/src/video_capture_shift.sv" || fail "shift copy not renamed"

# The ARM check under SIMULATION calls $error, which read_slang refuses. It is
# cut from both copies, so io_in_reg can take its simulation view, a plain flop.
for copy in video_capture video_capture_shift; do
  sed -i '/^`ifdef SIMULATION$/,/^`endif$/d' "$work/src/$copy.sv"
  ! grep -q 'SIMULATION\|\$error' "$work/src/$copy.sv" || fail "simulation block of $copy not cut"
done

# PLANTED FAULT
if [ -n "$edit" ]; then
  cp "$work/src/video_capture.sv" "$work/unchanged.sv"
  sed -i -e "$edit" "$work/src/video_capture.sv"
  ! cmp -s "$work/unchanged.sv" "$work/src/video_capture.sv" || fail "edit did not change the one-hot copy"
fi

# RUN
start=$(date +%s)
(cd "$work/src" && timeout -k 30 "$limit" sby -f -d ../run packer_equiv.sby "$task") > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -ne 124 ] && [ $status -ne 137 ] || fail "time-out after $limit s"
done_line=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1)
step=$(grep -o '\(failed assertion\|reached cover statement\) .* step [0-9]*' "$work/sby.log" | grep -o 'step [0-9]*$' | head -n 1)

case "$expect" in
  pass)
    [ "$done_line" = "DONE (PASS" ] || fail "sby ${done_line:-gave no verdict}, see $work/sby.log"
    echo "RESULT PASS $name sby $task passed${step:+ at $step}, ${seconds} s";;
  fail)
    [ "$done_line" = "DONE (FAIL" ] && [ -n "$step" ] \
      || fail "planted fault not caught, sby ${done_line:-gave no verdict}, see $work/sby.log"
    echo "RESULT PASS $name fails as planted, assertion at $step, ${seconds} s";;
  *) fail "unknown expectation $expect";;
esac
