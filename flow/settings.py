"""Flow settings and LEF sizes shared by the floorplan and check scripts."""

import configparser
import re


def read_settings(path):
    parser = configparser.ConfigParser(inline_comment_prefixes=("#",))
    with open(path) as handle:
        parser.read_file(handle)
    return parser


def lef_sizes(paths):
    """Width and height of every macro in the LEF files, in microns."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def snap_down(value, step):
    return round(int(value / step + 1e-9) * step, 6)


def snap_up(value, step):
    count = int(value / step - 1e-9)
    if count * step < value - 1e-9:
        count += 1
    return round(count * step, 6)


def scan_twin(master):
    """The scan flop that replaces a plain flop, or None."""
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def read_ports(path):
    """Port bits of the first module of a netlist, as (name, direction)."""
    bits = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in (n.strip() for n in names.split(",")):
                if msb is None:
                    bits.append((name, direction))
                else:
                    step = 1 if int(msb) >= int(lsb) else -1
                    for index in range(int(lsb), int(msb) + step, step):
                        bits.append((f"{name}[{index}]", direction))
    return bits


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 4:
        sys.exit("usage: settings.py FILE SECTION KEY")
    print(read_settings(sys.argv[1])[sys.argv[2]][sys.argv[3]])
