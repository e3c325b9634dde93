# Stage logs free of unmatched constraints and unconnected supplies
import re
import sys

patterns = [
    (re.compile(r"STA-\d+.*(not found|matches no|no matching)", re.IGNORECASE), "constraint matches nothing"),
    (re.compile(r"Warning: .*(not found|no match)", re.IGNORECASE), "constraint matches nothing"),
    (re.compile(r"PSM-0038|PSM-0039|Unconnected (shape|node|instance)", re.IGNORECASE), "unconnected supply"),
    (re.compile(r"\[ERROR"), "tool error"),
]
problems = 0
for path in sys.argv[1:]:
    for number, line in enumerate(open(path, errors="replace"), 1):
        for pattern, meaning in patterns:
            if pattern.search(line):
                print(f"{path}:{number}: {meaning}: {line.strip()}")
                problems += 1
                break
print(f"{problems} problems in {len(sys.argv) - 1} logs")
sys.exit(1 if problems else 0)
