# MIRRORED PARTITION IR DROP
# The top places u_eq2 and u_eq3 mirrored (MX) in the north row, so the top's TopMetal2 straps cross their
# TopMetal1 straps 20.68 um lower, in the partition's own coordinates, than in the upright copies that the
# partition's sign-off feeds. This target runs the sign-off command's ir check (with the power analysis that
# it needs) on the partition's layout, fed at the mirrored copies' crossings: a copy of the partition's
# configuration that includes those feed points in place of the upright ones. It prints each rail's drop and
# fails when the run fails, when a rail's drop is missing, unread or zero, when the run fed other points than
# the file holds, or when a drop exceeds the limit of the partition's limits file. The bad input is a copy of
# that limits file whose limit is 0%, which any drop exceeds, and the check must reject both rails.
# The sign-off command reads its paths from the project's root, where make runs.
BUILD ?= build
PIN ?= taskset -c 0-7
IR_MIRRORED = $(BUILD)/checks/ir_mirrored
IR_MIRRORED_JOBS ?= 2           # the two rails side by side
IR_MIRRORED_LIMITS = signoff/fmtrx_eq.limits.toml

# The judge: REPORT LIMITS POWER NAME. It reads limits.ir_drop_pct from LIMITS and the feed points of each
# rail from POWER, and prints a line for each rail, ending in FAIL where that rail fails.
define IR_MIRRORED_JUDGE
import json, re, sys, tomllib
report, limits, power, name = sys.argv[1:5]
def fail(why):
    print(f"{name}: {why} FAIL")
    sys.exit(1)
try:
    with open(limits, "rb") as file:
        limit = float(tomllib.load(file)["limits"]["ir_drop_pct"])
except Exception as error:
    fail(f"no limits.ir_drop_pct in {limits} ({error!r})")
try:
    with open(power, "rb") as file:
        sources = tomllib.load(file)["power"]["sources"]
    with open(report) as file:
        ir = json.load(file)["checks"]["ir"]
except Exception as error:
    fail(f"no feed points in {power} or no ir check in {report} ({error!r})")
if not isinstance(ir, dict):
    fail(f"the ir check did not run ({report})")
notes = " ".join(ir.get("notes") or [])
failed = False
for net in ("VDD", "VSS"):
    count = len(sources.get(net) or [])
    if count == 0 or f"{net} at the {count} points of power.sources" not in notes:
        fail(f"the run did not feed {net} at the {count} points of {power}: {notes!r}")
    items = [item for item in ir.get("items") or [] if item.get("name") == f"drop/{net}"]
    if len(items) != 1:
        fail(f"{len(items)} items drop/{net} in the ir check, not one")
    text = items[0].get("text", "")
    match = re.match(r"(\d+(?:\.\d+)?) % \(at most [\d.]+\), (\d+(?:\.\d+)?) mV at ", text)
    if not match:
        fail(f"unread drop/{net}: {text!r}")
    pct, mv = float(match.group(1)), float(match.group(2))
    if pct <= 0 or mv <= 0:
        fail(f"{net} drop of zero: {text!r}")
    over = pct > limit or items[0].get("status") != "pass"
    failed = failed or over
    verdict = f"over the limit of {limit}% FAIL" if over else f"within the limit of {limit}%"
    print(f"{name}: {net} drop {pct:.4f}% ({mv:.3f} mV), {verdict}")
if ir.get("status") != "pass" and not failed:
    fail(f"the ir check says {ir.get('status')!r}")
sys.exit(1 if failed else 0)
endef
export IR_MIRRORED_JUDGE

$(IR_MIRRORED)/fmtrx_eq.power.toml: scripts/power_sources.py
	@mkdir -p $(@D)
	python3 scripts/power_sources.py mirrored > $@

# The partition's configuration with the mirrored feed points in its include list, and nothing else changed.
$(IR_MIRRORED)/fmtrx_eq.toml: signoff/fmtrx_eq.toml
	@mkdir -p $(@D)
	awk -v power="$(IR_MIRRORED)/fmtrx_eq.power.toml" '/^include = / { done += sub(/"signoff\/fmtrx_eq\.power\.toml"/, "\"" power "\"") } \
	  { print } END { exit done != 1 }' $< > $@

# The run leaves its report in run/report.json; run.done stands for a run that passed.
$(IR_MIRRORED)/run.done: $(IR_MIRRORED)/fmtrx_eq.toml $(IR_MIRRORED)/fmtrx_eq.power.toml $(IR_MIRRORED_LIMITS) \
  $(BUILD)/fmtrx_eq/final.def $(BUILD)/fmtrx_eq/final.gds
	@rm -f $@
	@[ -f signoff/fmtrx_eq.toml ] || { echo "ir-mirrored: make must run from the project's root FAIL"; exit 1; }
	@command -v signoff > /dev/null || { echo "ir-mirrored: no signoff command FAIL"; exit 1; }
	@stat -c "%y %n" $(BUILD)/fmtrx_eq/final.def $(BUILD)/fmtrx_eq/final.gds
	@start=$$(date +%s); \
	$(PIN) signoff run $(IR_MIRRORED)/fmtrx_eq.toml --only ir -j $(IR_MIRRORED_JOBS) --out $(IR_MIRRORED)/run \
	  > $(IR_MIRRORED)/run.log 2>&1; status=$$?; \
	echo "ir-mirrored: sign-off run took $$(( $$(date +%s) - start )) s, exit $$status"; \
	tail -n 4 $(IR_MIRRORED)/run.log; \
	if [ $$status -ne 0 ]; then \
	  python3 -c "$$IR_MIRRORED_JUDGE" $(IR_MIRRORED)/run/report.json $(IR_MIRRORED_LIMITS) \
	    $(IR_MIRRORED)/fmtrx_eq.power.toml ir-mirrored; \
	  echo "ir-mirrored: the sign-off run failed FAIL"; exit 1; \
	fi
	@touch $@

ir-mirrored: $(IR_MIRRORED)/run.done
	@python3 -c "$$IR_MIRRORED_JUDGE" $(IR_MIRRORED)/run/report.json $(IR_MIRRORED_LIMITS) \
	  $(IR_MIRRORED)/fmtrx_eq.power.toml ir-mirrored

$(IR_MIRRORED)/bad/fmtrx_eq.limits.toml: $(IR_MIRRORED_LIMITS)
	@mkdir -p $(@D)
	awk '/^ir_drop_pct = / { $$0 = "ir_drop_pct = 0.0"; done++ } { print } END { exit done != 1 }' $< > $@

ir-mirrored-bad: $(IR_MIRRORED)/run.done $(IR_MIRRORED)/bad/fmtrx_eq.limits.toml
	@if python3 -c "$$IR_MIRRORED_JUDGE" $(IR_MIRRORED)/run/report.json $(IR_MIRRORED)/bad/fmtrx_eq.limits.toml \
	  $(IR_MIRRORED)/fmtrx_eq.power.toml ir-mirrored-bad > $(IR_MIRRORED)/bad/check.log 2>&1; then \
	  cat $(IR_MIRRORED)/bad/check.log; echo "ir-mirrored-bad: the check passed a drop over a 0% limit"; exit 1; \
	elif [ "$$(grep -c -E '^ir-mirrored-bad: (VDD|VSS) drop .* over the limit of 0.0% FAIL$$' \
	  $(IR_MIRRORED)/bad/check.log)" != 2 ]; then \
	  cat $(IR_MIRRORED)/bad/check.log; echo "ir-mirrored-bad: the check failed, but not on both rails' limit"; exit 1; \
	else cat $(IR_MIRRORED)/bad/check.log; echo "ir-mirrored-bad: rejected as it must be"; fi
.PHONY: ir-mirrored ir-mirrored-bad
