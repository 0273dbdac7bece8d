# Bad case of scripts/eco_resume_test.sh: the restarted pass no longer gets
# back the database that it read first, so it reads the one that the stopped
# pass half wrote.
s/cp \$\$resume\.odb \$(TOP_DIR)\/\$(2)_routed\.odb && //
