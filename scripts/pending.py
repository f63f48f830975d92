from pathlib import Path


class Failures:
    def __init__(self, check, pending_path):
        self.check = check
        self.pending = set()
        if pending_path and Path(pending_path).exists():
            for line in Path(pending_path).read_text().splitlines():
                words = line.split()
                if words and words[0].startswith(check):
                    self.pending.add(words[0])
        self.keys = set()

    def add(self, item, message):
        key = f"{self.check}_{item}" if item else self.check
        self.keys.add(key)
        state = "PENDING" if key in self.pending else "FAIL"
        print(f"{state}: {key}: {message}")

    def verdict(self, summary):
        failed = self.keys - self.pending
        stale = sorted(self.pending - self.keys)
        for key in stale:
            print(f"FAIL: {key} is pending, but nothing under it fails; remove the row")
        if failed or stale:
            print(f"{self.check}: {len(failed) + len(stale)} items fail; {summary}")
            return 1
        held = sorted(self.keys)
        print(f"{self.check}: pass; {summary}" + (f"; pending {', '.join(held)}" if held else ""))
        return 0
