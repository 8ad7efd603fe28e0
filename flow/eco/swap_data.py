"""Copy of a netlist in which two flops trade their data nets, a bad input for the ECO's proof."""
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    spans = []
    for name in (args.first, args.second):
        cell = re.search(r"\s%s\s*\((.*?)\);" % re.escape(name), text, re.S)
        data = re.search(r"\.D\(([^()]*)\)", cell.group(1)) if cell else None
        if not data:
            raise SystemExit("no flop %s with a data pin" % name)
        spans.append((cell.start(1) + data.start(1), cell.start(1) + data.end(1), data.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    pathlib.Path(args.output).write_text(text)
    print("%s and %s trade data nets %s and %s" % (args.first, args.second, first_net, second_net))


if __name__ == "__main__":
    main()
