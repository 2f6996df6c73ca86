import argparse
import json
import re
import sys

BASE_CONFIG = "signoff/stavanger_dict.toml"
BASE_DESIGN = "design.json"
GRADE_CONFIG = "signoff/stavanger_dict_1250.toml"
GRADE_DESIGN = "designs/stavanger_dict_1250.json"
GRADE_LIMITS = "signoff/stavanger_dict_1250.limits.toml"
GRADE_BUILD = "build/g1250/"
PERIOD_PS = 800
NARROW_CONFIG = "signoff/stavanger_dict_narrow.toml"
NARROW_BUILD = "build/narrow/"

# The grade shares RTL, bench, macros, scan, crossings and power sources with
# the 1.175 GHz grade, and differs in its locked limits, clock period and build
# folder.
HEADER = (
    "# STAVANGER-DICT 1.25 GHz grade. Written by scripts/grade_config.py from\n"
    f"# {BASE_CONFIG}: edit that file and run make grade-config.\n"
)


def fail(text):
    print(f"grade_config: FAIL {text}")
    sys.exit(1)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"{BASE_CONFIG}: {what} found {count} times, not once")
    return text.replace(old, new)


def grade_config(text):
    text = replace_once(text, 'include = "signoff/stavanger_dict.limits.toml"\n',
                        f'include = "{GRADE_LIMITS}"\n', "the include line")
    text = replace_once(text, 'design = "design.json"\n', f'design = "{GRADE_DESIGN}"\n', "the design line")
    files = re.findall(r'^(synth|def|gds|odb) = "build/', text, re.M)
    if sorted(files) != ["def", "gds", "synth"]:
        fail(f"{BASE_CONFIG}: [files] holds {files}, not synth, def and gds under build/")
    text = re.sub(r'^((?:synth|def|gds) = ")build/', r"\g<1>" + GRADE_BUILD, text, flags=re.M)
    modes = re.findall(r'^\[\[mode\]\]\nname = "(\w+)"\nsdc = \[[^\]]*\]\n', text, re.M)
    if sorted(modes) != sorted(["func", "shift", "capture", "bist", "tap"]):
        fail(f"{BASE_CONFIG}: modes {modes}, not the five with name and sdc lines")
    if re.search(r"^vars = ", text, re.M):
        fail(f"{BASE_CONFIG}: a mode already sets vars")
    text = re.sub(r'^(\[\[mode\]\]\nname = "\w+"\nsdc = \[[^\]]*\]\n)',
                  r"\g<1>" + f'vars = {{ CLK_PERIOD_PS = "{PERIOD_PS}" }}\n', text, flags=re.M)
    return HEADER + text


# The derivative for a narrow slot shares everything with the 1.175 GHz grade,
# its netlist and locked limits included, but for its layout files and its
# power sources, which make OUTLINE=narrow sources writes from its own outline
# into its configuration. Those two lines are kept from the file as it stands.
NARROW_HEADER = (
    "# STAVANGER-DICT derivative for a narrow slot (OUTLINE=narrow). Written by\n"
    f"# scripts/grade_config.py from {BASE_CONFIG}: edit that file and run make\n"
    "# grade-config. Its power sources come from make OUTLINE=narrow sources.\n"
)
SOURCE_LINE = re.compile(r"^sources\.(VDD|VSS) = .*$", re.M)


def narrow_config(text, current):
    files = re.findall(r'^(def|gds) = "build/', text, re.M)
    if sorted(files) != ["def", "gds"]:
        fail(f"{BASE_CONFIG}: [files] holds {files}, not def and gds under build/")
    text = re.sub(r'^((?:def|gds) = ")build/', r"\g<1>" + NARROW_BUILD, text, flags=re.M)
    if current is not None:
        kept = {match.group(1): match.group(0) for match in SOURCE_LINE.finditer(current)}
        if sorted(kept) != ["VDD", "VSS"]:
            fail(f"{NARROW_CONFIG}: {len(kept)} source lines, not one for each of VDD and VSS")
        text = SOURCE_LINE.sub(lambda match: kept[match.group(1)], text)
    return NARROW_HEADER + text


def grade_design(text):
    design = json.loads(text)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        fail(f"{BASE_DESIGN}: {len(clocks)} clocks on port clk, not one")
    clocks[0]["period_ns"] = PERIOD_PS / 1000
    clocks[0]["target_ns"] = PERIOD_PS / 1000
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the configurations of the 1.25 GHz grade and of the narrow derivative, and the grade's design description.")
    parser.add_argument("--check", action="store_true", help="fail if a written file differs")
    arguments = parser.parse_args()
    try:
        current_narrow = open(NARROW_CONFIG).read()
    except FileNotFoundError:
        current_narrow = None
    wanted = {
        GRADE_CONFIG: grade_config(open(BASE_CONFIG).read()),
        GRADE_DESIGN: grade_design(open(BASE_DESIGN).read()),
        NARROW_CONFIG: narrow_config(open(BASE_CONFIG).read(), current_narrow),
    }
    status = 0
    for path, text in wanted.items():
        if arguments.check:
            try:
                current = open(path).read()
            except OSError as error:
                print(f"grade_config: FAIL {error}")
                status = 1
                continue
            if current != text:
                print(f"grade_config: FAIL {path} is not what scripts/grade_config.py writes: run make grade-config")
                status = 1
            else:
                print(f"grade_config: {path} is up to date")
        else:
            with open(path, "w") as stream:
                stream.write(text)
            print(f"grade_config: wrote {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
