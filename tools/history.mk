# ----------------------------------------------------------------------------
# history.mk : commit messages against the tool-name rule
# ----------------------------------------------------------------------------
# Commits from release 3.1's first on name no tool outside tools/. f191b64,
# merged before that, names one and stays in the history.
COMMIT_NAMES_SINCE ?= 789fbaf
COMMIT_NAMES_CASE   = build/cases/commit_names

.PHONY: commit-names commit-names-case
commit-names:
	@python3 tools/commit_names.py $(COMMIT_NAMES_SINCE)..HEAD

commit-names-case:
	@rm -rf $(COMMIT_NAMES_CASE) && mkdir -p $(COMMIT_NAMES_CASE)/tools
	@cp tools/commit_names.py $(COMMIT_NAMES_CASE)/tools/
	@cd $(COMMIT_NAMES_CASE) && git init -q && echo a > note.txt && git add note.txt && \
	    git -c user.name=case -c user.email=case@localhost commit -q -m "start" && \
	    echo b > note.txt && git -c user.name=case -c user.email=case@localhost commit -q -am "note run by poppy" && \
	    if python3 tools/commit_names.py HEAD~1..HEAD; then \
	        echo "commit_names_case: FAIL (a tool name outside tools/ passed)"; exit 1; \
	    else echo "commit_names_case: PASS (the check failed on the bad input)"; fi
