# Sessions of the project's own layout checks: one router session each, with
# its log beside the check's results. The check prints its own verdict.

CHECK_THREADS ?= 2
check_session = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1
