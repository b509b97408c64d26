"""Verdict lines of the project's own checks."""


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, summary):
        if problems:
            self.failures += 1
            shown = "; ".join(problems[:4]) + (f"; and {len(problems) - 4} more" if len(problems) > 4 else "")
            print(f"FAIL {name}: {shown}")
        else:
            print(f"ok   {name}: {summary}")
