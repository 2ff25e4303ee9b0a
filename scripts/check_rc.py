#!/usr/bin/env python3
"""Usage: check_rc.py ESTIMATE_SPEF EXTRACT_SPEF LENGTHS_TSV

Net capacitance after global routing against extraction: within 5% in total, and within 10%
on 95% of the nets routed over 100 um. The files are those of flow/rc_sample.tcl.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

from rc_fit import read_lengths, read_spef  # noqa: E402

TOTAL_LIMIT = 0.05
NET_LIMIT = 0.10
SHARE_ASKED = 95.0
LONG_UM = 100.0


def fail(text):
    print(f"NET CAPACITANCE NOT RUN: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    for name in sys.argv[1:]:
        if not Path(name).is_file():
            fail(f"no file {name}")
    estimate, _ = read_spef(sys.argv[1])
    extract, _ = read_spef(sys.argv[2])
    lengths, _ = read_lengths(sys.argv[3])

    # Every routed signal net must have both figures. A net that the estimate lacks would
    # otherwise drop out of both counts and flatter them.
    routed = [net for net in lengths if lengths[net].sum() > 0]
    if not routed:
        fail(f"{sys.argv[3]} lists no routed net")
    unextracted = [net for net in routed if net not in extract]
    unestimated = [net for net in routed if net not in estimate]
    if unextracted:
        fail(f"{len(unextracted)} routed nets have no extracted capacitance, {unextracted[0]} first")
    if len(unestimated) > 0.01 * len(routed):
        fail(f"{len(unestimated)} of {len(routed)} routed nets have no estimate, {unestimated[0]} first")

    nets = [net for net in routed if net in estimate]
    total_estimate = sum(estimate[net] for net in nets)
    total_extract = sum(extract[net] for net in nets)
    if total_extract <= 0:
        fail("the extracted capacitance sums to zero")
    total = total_estimate / total_extract - 1.0

    long_nets = [net for net in routed if lengths[net].sum() > LONG_UM]
    if not long_nets:
        fail(f"no net is routed over {LONG_UM:.0f} um")
    errors = {}
    for net in long_nets:
        if net in estimate and extract[net] > 0:
            errors[net] = estimate[net] / extract[net] - 1.0
    close = [net for net in errors if abs(errors[net]) <= NET_LIMIT]
    share = 100.0 * len(close) / len(long_nets)

    # Spread of the long nets, for the record
    ordered = sorted(errors.values())
    low = ordered[int(0.05 * (len(ordered) - 1))]
    high = ordered[int(0.95 * (len(ordered) - 1))]
    worst = sorted(errors, key=lambda net: abs(errors[net]), reverse=True)[:5]
    print(f"routed signal nets {len(routed)}, with an estimate {len(nets)}")
    print(f"total capacitance {total_estimate * 1e12:.2f} pF estimated, {total_extract * 1e12:.2f} pF extracted")
    print(f"nets over {LONG_UM:.0f} um: {len(long_nets)}, {len(close)} within {NET_LIMIT:.0%}, "
          f"middle 90% from {low:+.1%} to {high:+.1%}")
    for net in worst:
        print(f"  {net}: {lengths[net].sum():.0f} um, {estimate[net] * 1e15:.1f} fF estimated, "
              f"{extract[net] * 1e15:.1f} fF extracted ({errors[net]:+.1%})")

    figure = (f"total {total:+.1%} ({TOTAL_LIMIT:.0%} allowed), {share:.1f}% of {len(long_nets)} nets over "
              f"{LONG_UM:.0f} um within {NET_LIMIT:.0%} ({SHARE_ASKED:.0f}% asked)")
    if abs(total) > TOTAL_LIMIT or share < SHARE_ASKED:
        print(f"NET CAPACITANCE FAIL: {figure}")
        sys.exit(1)
    print(f"NET CAPACITANCE PASS: {figure}")

if __name__ == "__main__":
    main()
