import re


class CannotRun(Exception):
    pass


def read_pending(path):
    rows = {}
    with open(path) as file:
        for line in file:
            key, _, reason = line.strip().partition(" ")
            if key and ":" not in key:
                rows[key] = reason.strip()
    return rows


class Verdict:
    """PASS and FAIL lines of one check, held against the pending list or an expected failure."""

    def __init__(self, name, keys):
        self.name = name
        self.keys = keys
        self.failed = {}
        self.unrun = []

    def passed(self, key, text):
        print(f"PASS {key}: {text}")

    def fail(self, key, text):
        self.failed.setdefault(key, []).append(text)
        print(f"FAIL {key}: {text}")

    def cannot_run(self, text):
        self.unrun.append(text)
        print(f"FAIL {self.name}: cannot run: {text}")

    def finish(self, pending_path=None, expect=None):
        if expect is not None:
            return self.finish_expected(expect)
        if self.unrun:
            print(f"{self.name}: FAIL, the check did not run")
            return 1
        pending = read_pending(pending_path) if pending_path else {}
        stale = [key for key in self.keys if key in pending and key not in self.failed]
        for key in stale:
            print(f"FAIL {key}: listed in the pending list but nothing fails; remove the row")
        held = [key for key in self.failed if key in pending]
        for key in held:
            print(f"OPEN {key}: pending: {pending[key]}")
        missed = [key for key in self.failed if key not in pending]
        if missed or stale:
            print(f"{self.name}: FAIL ({', '.join(missed + [f'stale {key}' for key in stale])})")
            return 1
        if held:
            print(f"{self.name}: OPEN ({', '.join(held)} pending)")
            return 0
        print(f"{self.name}: PASS")
        return 0

    def finish_expected(self, expect):
        """A broken case passes when it fails exactly on the expected keys and texts."""
        problems = []
        if self.unrun:
            problems.append("the check did not run")
        for key, pattern in expect:
            texts = self.failed.get(key, [])
            if not any(re.search(pattern, text) for text in texts):
                problems.append(f"no {key} failure matching '{pattern}'")
        unexpected = sorted(set(self.failed) - {key for key, _ in expect})
        if unexpected:
            problems.append(f"unexpected failures: {', '.join(unexpected)}")
        if problems:
            print(f"{self.name}: the broken case was not caught as expected: {'; '.join(problems)}")
            return 1
        print(f"{self.name}: the broken case failed as expected")
        return 0


def read_expected(path):
    """Rows of KEY and a regular expression that one of its failure texts must match."""
    expect = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, pattern = line.partition(" ")
                expect.append((key, pattern.strip() or "."))
    if not expect:
        raise CannotRun(f"{path} names no expected failure")
    return expect
