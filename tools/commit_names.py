#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# commit_names.py : tool names in commit messages outside tools/
# ----------------------------------------------------------------------------
import re
import subprocess
import sys

TOOL_NAMES = re.compile(r"\b(gatesyn|laypnr|poppy|eqcheck)\b", re.IGNORECASE)


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def offenders(commits):
    found = []
    for commit in commits:
        message = git("log", "-1", "--format=%B", commit)
        if not TOOL_NAMES.search(message):
            continue
        paths = [path for path in git("diff-tree", "--no-commit-id", "--name-only", "-r", "-m", commit).split()
                 if path]
        outside = [path for path in paths if not path.startswith("tools/")]
        # A merge names what it merges, so its own paths are those of its first parent's diff
        if outside or not paths:
            found.append((commit[:7], message.splitlines()[0] if message else ""))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: commit_names.py RANGE | --message TEXT")
    range_ = sys.argv[1]
    try:
        commits = git("rev-list", range_).split()
    except subprocess.CalledProcessError as error:
        sys.exit(f"commit_names: FAIL (cannot list {range_}: {error.stderr.strip()})")
    found = offenders(commits)
    for commit, subject in found:
        print(f"commit_names: {commit} names a tool and changes files outside tools/: {subject}")
    verdict = "FAIL" if found else "PASS"
    print(f"commit_names: {verdict} ({len(commits)} commits of {range_}, {len(found)} naming a tool outside tools/)")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
