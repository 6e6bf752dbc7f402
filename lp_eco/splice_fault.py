"""Copy of the spliced DEF with the last Via1 of the first touched net taken out."""

import argparse
import sys

from splice import net_statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final")
    parser.add_argument("touched")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as listing:
        first = next(line.strip() for line in listing if line.strip())
    cut = None
    with open(arguments.out, "w") as out:
        for name, text in net_statements(arguments.final):
            if name == first and cut is None:
                lines = text.rstrip("\n").split("\n")
                vias = [number for number, line in enumerate(lines) if " Via1_" in line]
                if not vias:
                    sys.exit(f"FAIL  {first} has no Via1")
                number = vias[-1]
                cut = lines[number].strip()
                if cut.endswith(";"):
                    lines[number - 1] += " ;"
                del lines[number]
                text = "\n".join(lines) + "\n"
            out.write(text)
    if cut is None:
        sys.exit(f"FAIL  {first} is not in {arguments.final}")
    print(f"{first}: took out {cut}")


if __name__ == "__main__":
    main()
