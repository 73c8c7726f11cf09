"""ECO output or input, from their extracted figures (exit 0 takes the output)."""
import re
import sys

FIELDS = ("setup", "tns", "endpoints", "hold", "slew", "cap", "antenna")
PATTERN = re.compile(r"^JUDGE " + " ".join(rf"{name} (\S+)" for name in FIELDS) + r"$", re.M)


def figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"ECO choice: {error}, so the input is kept")
        sys.exit(2)
    found = PATTERN.findall(text)
    if len(found) != 1:
        print(f"ECO choice: {path} has {len(found)} JUDGE lines, so the input is kept")
        sys.exit(2)
    try:
        return {name: float(value) for name, value in zip(FIELDS, found[0])}
    except ValueError:
        print(f"ECO choice: unparsed figures in {path}, so the input is kept")
        sys.exit(2)


def main():
    before, after = figures(sys.argv[1]), figures(sys.argv[2])
    for label, values in (("input ", before), ("output", after)):
        print(f"ECO {label}: setup {values['setup']:.3f} ns (TNS {values['tns']:.3f}, "
              f"{values['endpoints']:.0f} endpoints), hold {values['hold']:.3f} ns, "
              f"{values['slew']:.0f} slew and {values['cap']:.0f} load pins over the limit, "
              f"{values['antenna']:.0f} nets over the antenna rule")
    # The output must gain setup and lose nothing else that sign-off judges.
    reasons = []
    if after["setup"] <= before["setup"]:
        reasons.append("setup is no better")
    if after["hold"] < min(before["hold"], 0.0):
        reasons.append("hold is worse")
    if after["slew"] > before["slew"]:
        reasons.append("more slew pins")
    if after["cap"] > before["cap"]:
        reasons.append("more load pins")
    if after["antenna"] > before["antenna"]:
        reasons.append("more nets over the antenna rule")
    if reasons:
        print("ECO choice: the input is kept, since " + ", ".join(reasons))
        sys.exit(1)
    print("ECO choice: the output is taken")


if __name__ == "__main__":
    main()
