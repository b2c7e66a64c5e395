# tool command line of the hand-off views, included by mk/views.mk

# a views session in laypnr, which takes OpenROAD's commands
# $(call views_session,script,log)
views_session = timeout 1800 laypnr -exit -no_splash -threads 4 $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
