# Drop the RTL's assertions before synthesis proper
chformal -remove
