#!/bin/bash
# The top ECO recipe's restart at an electrical pass (eco_round in
# flow/top.mk), with a stub in place of openroad and eco.tcl.
# Usage: scripts/eco_resume_test.sh [SED_SCRIPT]
# SED_SCRIPT, if given, is applied to the recipe first (a bad case).
# The stub routes in pass 0 and asks for a pass; a pass checks and deletes
# its pass file, half writes the database and, with STUB_KILL=1, dies there,
# as a stopped machine would.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
judge() {
  if [ "$1" = 0 ]; then echo "eco_resume: ok   $2"; passed=$((passed + 1))
  else echo "eco_resume: FAIL $2"; failed=$((failed + 1)); fi
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

sed -n '/^define eco_round/,/^endef/p' flow/top.mk > "$work/eco_round.mk"
grep -q '^endef' "$work/eco_round.mk"
judge $? "eco_round read from flow/top.mk"
[ "$failed" -eq 0 ] || finish
if [ $# -gt 0 ]; then
  sed -i -f "$1" "$work/eco_round.mk"
fi

cat > "$work/stub.sh" <<'STUB'
#!/bin/bash
D=$STUB_DIR
echo "pass $ECO_PASS" >> "$D/trace"
if [ "$ECO_PASS" = 0 ]; then
  echo round > "$D/final_routed.odb"
  echo round > "$D/final_routed.spef"
  echo "set pass_number 1" > "$D/final_pass.tcl"
  exit 4
fi
grep -qx "set pass_number $ECO_PASS" "$D/final_pass.tcl" || exit 1
rm "$D/final_pass.tcl"
echo "pass $ECO_PASS read $(cat "$D/final_routed.odb") $(cat "$D/final_routed.spef")" >> "$D/trace"
echo half > "$D/final_routed.odb"
[ "${STUB_KILL:-0}" = 1 ] && kill -9 $$
echo "pass $ECO_PASS" > "$D/final_routed.odb"
echo "pass $ECO_PASS" > "$D/final_routed.spef"
mv "$D/final_routed.spef" "$D/final.spef"
mv "$D/final_routed.odb" "$D/final.odb"
STUB
chmod +x "$work/stub.sh"
mkdir -p "$work/build"
cat > "$work/Makefile" <<MAKE
TOP_DIR := $work/build
TOP := src_top
TOP_ENV := STUB_DIR=$work/build
TOP_OPENROAD := $work/stub.sh
unmatched_constraints = true
include $work/eco_round.mk
\$(TOP_DIR)/final.odb: \$(TOP_DIR)/eco.key
	\$(call eco_round,2,final,eco)
MAKE
run() {
  make --no-print-directory -C "$work" -f "$work/Makefile" "$work/build/final.odb" > "$work/make.log" 2>&1
}

# a pass stopped, then a make with the same key
echo key > "$work/build/eco.key"
STUB_KILL=1 run
judge $((! $?)) "the make stopped in pass 1 fails"
run
judge $? "the next make with the same key ends"
printf 'pass 0\npass 1\npass 1 read round round\npass 1\npass 1 read round round\n' | cmp -s - "$work/build/trace"
judge $? "it starts again at pass 1, from the round's database and SPEF (trace: $(tr '\n' ',' < "$work/build/trace"))"
grep -qx "pass 1" "$work/build/final.odb" 2> /dev/null
judge $? "the stage's database is pass 1's"
ls "$work/build" | grep -q _resume
judge $((! $?)) "no _resume file is left"

# a pass stopped, then a make with another key
rm -f "$work/build/"*
echo key > "$work/build/eco.key"
STUB_KILL=1 run
echo other > "$work/build/eco.key"
run
judge $? "the make after a changed key ends"
printf 'pass 0\npass 1\npass 1 read round round\npass 0\npass 1\npass 1 read round round\n' | cmp -s - "$work/build/trace"
judge $? "it starts the round again at pass 0 (trace: $(tr '\n' ',' < "$work/build/trace"))"
finish
