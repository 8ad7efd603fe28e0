import argparse
import pathlib
import re
import shutil


def strip_ports(text, ports):
    for port in ports:
        text = re.sub(r"(\(|,)\s*\b%s\b\s*(?=[,)])" % port,
                      lambda match: "" if match.group(1) == "," else "(", text)
        width = re.search(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*$" % port, text, flags=re.M)
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*$" % port, "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*$" % port, "", text, flags=re.M)

        # A routed netlist drives the port from a cell: that pin keeps a wire
        # of its own, which nothing reads
        pins = r"(\.\w+\(\s*)%s(\s*(\[\d+\])?\s*\))" % port
        if width and re.search(pins, text):
            text = re.sub(pins, r"\g<1>%s_removed\g<2>" % port, text)
            text = re.sub(r"^(\s*output\s)", "  wire %s%s_removed;\n\\1" % (width.group(1) or "", port), text,
                          count=1, flags=re.M)
    return re.sub(r"\(\s*,", "(", text)


def yaml_list(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--control-rule-off", action="store_true")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    job = pathlib.Path(args.job).resolve()
    inputs = job / "in"
    shutil.rmtree(job, ignore_errors=True)
    inputs.mkdir(parents=True)
    for suffix in ("", ".boxes"):
        shutil.copy(args.ref + suffix, inputs / ("ref.v" + suffix))
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(strip_ports(netlist, args.remove_port))
    shutil.copytree(pathlib.Path(args.stages).resolve(), inputs / "stages")

    constants = "{" + ", ".join(item.replace("=", ": ") for item in args.const) + "}"
    extra = "control_rule: off\n" if args.control_rule_off else ""
    template = (pathlib.Path(__file__).parent / "job.yaml.in").read_text()
    for key, value in {"TOP": args.top, "LIBS": yaml_list(args.lib),
                       "CLOCKS": yaml_list(args.clock), "CONSTANTS": constants,
                       "EXTRA": extra, "THREADS": args.threads, "WALL": args.wall}.items():
        template = template.replace("@%s@" % key, value)
    (job / "job.yaml").write_text(template)


if __name__ == "__main__":
    main()
