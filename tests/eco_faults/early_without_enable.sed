# Early flag from the idle link alone
s/early <= early_en && link_idle;/early <= link_idle;/
