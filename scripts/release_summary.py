#!/usr/bin/env python3
# One line for each release of make signoff, and its final layout's checksums

import hashlib
import os
import re
import sys

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$")
OWN_COUNT = re.compile(r"^(\d+) passed, (\d+) failed$")


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


def checksum(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()[:16]
    except OSError:
        return "missing"


def release_line(folder, release, target, config, results):
    status = {}
    for step in ("layout", "signoff"):
        text = read(os.path.join(folder, "%s-%s.status" % (release, step)))
        status[step] = text.strip() if text is not None else "not run"
    log = read(os.path.join(folder, "%s-signoff.log" % release)) or ""

    # The command's verdict and the own scripts' counts, of which fast-signoff has two
    verdicts = [match.group(0) for match in map(VERDICT.match, log.splitlines()) if match]
    counts = [tuple(map(int, match.groups())) for match in map(OWN_COUNT.match, log.splitlines()) if match]
    passed = sum(count[0] for count in counts)
    total = sum(count[0] + count[1] for count in counts)

    good = status["layout"] == "0" and status["signoff"] == "0" and len(verdicts) == 1 \
        and verdicts[0].startswith("SIGNOFF PASS") and counts and passed == total
    if status["layout"] == "not run":
        detail = "layout not run (no %s/%s-layout.status)" % (folder, release)
    elif status["layout"] != "0":
        detail = "layout FAILED (exit %s, see %s/%s-layout.log)" % (status["layout"], folder, release)
    elif len(verdicts) != 1:
        detail = "%d sign-off verdicts in %s/%s-signoff.log" % (len(verdicts), folder, release)
    else:
        detail = verdicts[0]
    own = "own scripts %d of %d" % (passed, total) if counts else "own scripts: no count"
    print("%s release %s (make %s, signoff/%s.toml): %s; %s" % ("PASS" if good else "FAIL", release, target,
                                                              config, detail, own))
    print("    final DEF %s, netlist %s (%s)" % (checksum(os.path.join(results, "6_final.def")),
                                                  checksum(os.path.join(results, "6_final.v")), results))
    return good


def main():
    if len(sys.argv) < 3:
        print("usage: release_summary.py FOLDER RELEASE:TARGET:CONFIG:RESULTS ...")
        return 2
    folder = sys.argv[1]
    results = []
    for entry in sys.argv[2:]:
        release, target, config, layout = entry.split(":", 3)
        results.append(release_line(folder, release, target, config, layout))
    passed = sum(results)
    print("%d of %d releases signed off" % (passed, len(results)))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
