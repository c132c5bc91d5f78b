import re
import sys


# copies an RTL file with the reset of one register left out
def main():
    source, signal, target = sys.argv[1], sys.argv[2], sys.argv[3]
    lines = open(source).read().split("\n")
    reset_indent = None
    for number, line in enumerate(lines):
        indent = len(line) - len(line.lstrip())
        if re.search(r"\bif \(!\w*rst_n\w*\)", line):
            reset_indent = indent
        elif reset_indent is not None and indent <= reset_indent and re.match(r"\s*end\b", line):
            reset_indent = None
        elif reset_indent is not None and re.match(rf"\s*{re.escape(signal)}\s*<=", line):
            del lines[number]
            open(target, "w").write("\n".join(lines))
            print(f"drop_reset: line {number + 1} of {source} left out: {line.strip()}")
            return
    sys.exit(f"drop_reset: no reset of {signal} in {source}")


if __name__ == "__main__":
    main()
