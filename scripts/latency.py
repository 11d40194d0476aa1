import sys
from collections import Counter

LATENCY_LIMIT = 18
FILL_BAND = (7, 9)
MINIMUM_CORRECTIONS = 3
LANES = ("even", "odd")


def histogram(fields):
    counts = Counter()
    for field in fields:
        value, count = field.split(":")
        counts[int(value)] += int(count)
    return counts


def summary(counts):
    total = sum(counts.values())
    mean = sum(value * count for value, count in counts.items()) / total
    return total, min(counts), max(counts), mean


def parse(path):
    run = {"path": path, "errors": [], "latency_core": {}, "latency_lane": {}, "fill_core": {}, "fill_lane": {},
           "register": {lane: {} for lane in LANES}, "lag": {}, "corrections": {}, "drop_fill": {},
           "hold_fill": {}, "done": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        run["errors"].append(f"cannot read {path}: {error}")
        return run

    for line in lines:
        words = line.split()
        if not words or line.startswith("- "):
            continue
        if words[0] == "RUN" and words[1] == "seed":
            run["settings"] = dict(zip(words[1::2], (int(word) for word in words[2::2])))
        elif words[0] == "RUN":
            pass
        elif words[0] == "LATENCY":
            if words[1] == "DONE":
                run["done"] = True
            else:
                run["errors"].append(line)
        elif words[0] == "FIGURE":
            key = words[1]
            if key in ("latency_core_fill", "latency_lane_fill", "latency_nominal"):
                counts = histogram(words[words.index("histogram") + 1:])
                fill = (int(words[2]), int(words[3]))
                if key == "latency_core_fill":
                    run["latency_core"][fill] = counts
                elif key == "latency_lane_fill":
                    run["latency_lane"][fill] = counts
                elif key == "latency_nominal":
                    run["nominal"] = (fill, counts)
            elif key in ("fill_core", "fill_lane"):
                run[key][words[2]] = histogram(words[words.index("histogram") + 1:])
            elif key == "lane_fill_register":
                run["register"][words[2]][int(words[3])] = histogram(words[5:])
            elif key == "lane_fill_lag":
                run["lag"][words[2]] = histogram(words[3:])
            elif key in ("drop_fill", "hold_fill"):
                split = words.index("lane")
                run[key].setdefault("core", Counter()).update(histogram(words[4:split]))
                run[key].setdefault("lane", Counter()).update(histogram(words[split + 1:]))
            elif key == "corrections":
                run["corrections"][words[2]] = (int(words[4]), int(words[6]))
            elif key == "flits":
                run["flits"] = int(words[3])
            else:
                run["errors"].append(f"unknown figure line: {line}")
        else:
            run["errors"].append(f"unparsed line: {line}")

    if "settings" not in run:
        run["errors"].append("no RUN line")
    if not run["done"]:
        run["errors"].append("no LATENCY DONE line")
    # A lane 100 ppm off can start or settle away from the nominal fill, so only a run at 0 ppm must have it.
    if "nominal" not in run and run.get("settings", {}).get("ppm", 0) == 0:
        run["errors"].append("no latency_nominal figure")
    if "flits" not in run:
        run["errors"].append("no flits figure")
    for lane in LANES:
        for key in ("fill_core", "fill_lane", "lag", "corrections"):
            if lane not in run[key]:
                run["errors"].append(f"no {key} figure for the {lane} lane")
        if not run["register"][lane]:
            run["errors"].append(f"no lane_fill_register figure for the {lane} lane")
    return run


def span(counts):
    return f"{min(counts)} to {max(counts)}" if counts else "none"


def main(paths):
    if not paths:
        print("LATENCY FAIL: no logs")
        return 1

    runs = [parse(path) for path in paths]
    failures = []
    for run in runs:
        for error in run["errors"]:
            failures.append(f"{run['path']}: {error}")

    # RUNS
    print(f"{'run':<28} {'ppm':>5} {'flits':>7} {'nominal':>8} {'latency':>10} {'mean':>7}  "
          f"{'core fill':<10} {'lane fill':<10} {'LANE_FILL':<10} {'drops':>5} {'holds':>5}")
    for run in runs:
        if run["errors"] and "settings" not in run:
            continue
        name = run["path"].rsplit("/", 1)[-1]
        ppm = run["settings"].get("ppm", 0)
        nominal_fill, nominal = run.get("nominal", ((None,), Counter()))
        latency = f"{min(nominal)} to {max(nominal)}" if nominal else "none"
        mean = f"{summary(nominal)[3]:.3f}" if nominal else "-"
        for lane in LANES:
            core = run["fill_core"].get(lane, Counter())
            lane_fill = run["fill_lane"].get(lane, Counter())
            register = Counter({value: sum(counts.values()) for value, counts in run["register"][lane].items()})
            drops, holds = run["corrections"].get(lane, (0, 0))
            print(f"{name + ' ' + lane:<28} {ppm:>5} {run.get('flits', 0):>7} {str(nominal_fill[0]):>8} {latency:>10} "
                  f"{mean:>7}  {span(core):<10} {span(lane_fill):<10} {span(register):<10} {drops:>5} {holds:>5}")

            if ppm != 0 and (drops if ppm > 0 else holds) < MINIMUM_CORRECTIONS:
                failures.append(f"{name} {lane}: {drops} drops and {holds} holds, fewer than "
                                f"{MINIMUM_CORRECTIONS} corrections at {ppm} ppm")
            if core and (min(core) < FILL_BAND[0] or max(core) > FILL_BAND[1]):
                failures.append(f"{name} {lane}: core-domain fill {span(core)} outside {FILL_BAND[0]} to "
                                f"{FILL_BAND[1]}")

    # LATENCY BY FILL
    for key, title in (("latency_core", "core-domain fill"), ("latency_lane", "lane-domain fill")):
        merged = {}
        for run in runs:
            for fill, counts in run[key].items():
                merged.setdefault(fill, Counter()).update(counts)
        print(f"\nlatency in core cycles by {title} of the even and odd lanes")
        print(f"{'even':>4} {'odd':>4} {'flits':>8} {'min':>4} {'max':>4} {'mean':>7}")
        for fill in sorted(merged):
            total, low, high, mean = summary(merged[fill])
            print(f"{fill[0]:>4} {fill[1]:>4} {total:>8} {low:>4} {high:>4} {mean:>7.3f}")

    # LANE_FILL AGAINST THE TRUE FILL
    print("\nLANE_FILL against the core-domain fill at the edge that loaded it")
    joint = {}
    lags = Counter()
    for run in runs:
        for lane in LANES:
            for value, counts in run["register"][lane].items():
                joint.setdefault(value, Counter()).update(counts)
            lags.update(run["lag"].get(lane, Counter()))
    for value in sorted(joint):
        truths = ", ".join(f"fill {truth}: {count}" for truth, count in sorted(joint[value].items()))
        print(f"LANE_FILL {value}: {truths}")
    print("lag (fill minus LANE_FILL): " + ", ".join(f"{lag}: {count}" for lag, count in sorted(lags.items())))

    # FILL AT EACH CORRECTION
    print("\nfill when a correction acts")
    for key, name in (("drop_fill", "skip word dropped"), ("hold_fill", "read side holds")):
        for domain in ("core", "lane"):
            merged = Counter()
            for run in runs:
                merged.update(run[key].get(domain, Counter()))
            text = ", ".join(f"fill {value}: {count}" for value, count in sorted(merged.items())) or "none"
            print(f"{name}, {domain}-domain: {text}")

    # CHECKS
    nominal_runs = [run for run in runs if "nominal" in run and run["nominal"][1]]
    if not nominal_runs:
        failures.append("no flit was measured at the nominal fill")
    for run in nominal_runs:
        fill, counts = run["nominal"]
        total, low, high, mean = summary(counts)
        verdict = "PASS" if high <= LATENCY_LIMIT else "FAIL"
        print(f"CHECK latency {run['path']}: {total} flits at fill {fill[0]}, {low} to {high} cycles, mean {mean:.3f}, "
              f"limit {LATENCY_LIMIT}: {verdict}")
        if high > LATENCY_LIMIT:
            failures.append(f"{run['path']}: latency {high} at fill {fill[0]} above {LATENCY_LIMIT}")

    for failure in failures:
        print(f"LATENCY FAIL: {failure}")
    print("LATENCY PASS" if not failures else f"LATENCY FAIL with {len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
