# deliberate test bug: no run reaches sync_bit, as if its instances had lost their clock
import re
import shutil
import sys
from pathlib import Path

MODULE = "sync_bit"


def module_of(page):
    return re.sub(r"__(?:[A-Z]|pi\d).*$|_$", "", page.partition("/")[2])


def main():
    source = Path(sys.argv[1])
    copy = Path(sys.argv[2])
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)

    # COUNTS
    # Every point of the module reads zero, and the listing gains the rows
    # that the coverage run would write for them.
    rows = set()
    for data in sorted(source.glob("line*/*.dat")):
        lines = []
        for line in data.read_text(errors="replace").splitlines():
            match = re.match(r"^C '(.*)' (\d+)$", line)
            if match:
                fields = dict(field.split("\2", 1) for field in match.group(1).split("\1") if field)
                if module_of(fields["page"]) == MODULE and fields["t"] in ("line", "branch"):
                    path = Path(fields["f"])
                    text = " ".join(path.read_text().splitlines()[int(fields["l"]) - 1].split())
                    place = f"rtl/{path.name}:{fields['l']}"
                    rows.add(f"{place}\t{MODULE}\t{fields['o']}\t{text}\n")
                    line = f"C '{match.group(1)}' 0"
            lines.append(line)
        target = copy / data.parent.name / data.name
        target.parent.mkdir(exist_ok=True)
        target.write_text("\n".join(lines) + "\n")

    listing = (source / "uncovered.txt").read_text()
    (copy / "uncovered.txt").write_text(listing + "".join(sorted(rows)))
    if not rows:
        sys.exit(f"coverage_unreached: no point of {MODULE} in {source}")


if __name__ == "__main__":
    main()
